// APB register file

module azc_regfile #(
  parameter int LANES = 1
) (
  input  logic        pclk,
  input  logic        prst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Status from the clk domain
  input  logic        running,
  input  logic        clk_ready,
  input  logic        snap_upset,
  input  logic        geom_error,
  input  logic        iso_ack,
  input  logic [10:0] cycles_held,
  input  logic        cycles_toggle,
  output logic        clk_ready_sync,

  // Engine commands
  input  logic        snapshot_busy,
  output logic        ctrl_write,
  output logic        ctrl_start,
  output logic        ctrl_stop,

  // Table access
  input  logic        table_busy,
  output logic        table_access,
  output logic        table_write,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic        table_complete,
  input  logic        table_error,
  input  logic [31:0] table_rdata,

  // Configuration
  output logic [3:0]  cfg_period,
  output logic [17:0] cfg_loading,
  output logic [15:0] cfg_delay0,
  output logic [15:0] cfg_bin_step,
  output logic [15:0] cfg_block_step,
  output logic [15:0] cfg_pulse_len,
  output logic [7:0]  cfg_block_tiles
);

  localparam logic [3:0] CTRL          = 4'h0;
  localparam logic [3:0] STATUS        = 4'h1;
  localparam logic [3:0] SOLVER_CYCLES = 4'h2;
  localparam logic [3:0] UPSET_COUNT   = 4'h3;
  localparam logic [3:0] PERIOD        = 4'h4;
  localparam logic [3:0] LOADING       = 4'h5;
  localparam logic [3:0] DELAY0        = 4'h6;
  localparam logic [3:0] BIN_STEP      = 4'h7;
  localparam logic [3:0] BLOCK_STEP    = 4'h8;
  localparam logic [3:0] PULSE_LEN     = 4'h9;
  localparam logic [3:0] BLOCK_TILES   = 4'hA;
  localparam logic [3:0] INJECT        = 4'hB;
  localparam logic [3:0] ID            = 4'hC;
  localparam logic [7:0] REVISION      = 8'h01;

  logic        running_sync;
  logic        snap_upset_sync;
  logic        geom_error_sync;
  logic        toggle_sync;
  logic        toggle_seen;
  logic [10:0] solver_cycles;
  logic        busy;

  logic        setup;
  logic [3:0]  index;
  logic        in_regs;
  logic        in_table;
  logic        config_reg;
  logic        period_valid;
  logic        error;
  logic        reg_write;
  logic [6:0]  status;
  logic [31:0] read_value;

  logic [6:0]  upset;
  logic        any_upset;
  logic        upset_flag;
  logic [15:0] upset_count;
  logic        upset_clear;

  // Synchronize the clk-domain status. RUNNING reads 1 until its true value has crossed.
  azc_sync #(
    .RESET_VALUE(1'b1)
  ) u_running_sync (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (running),
    .q    (running_sync)
  );

  azc_sync #(
    .RESET_VALUE(1'b0)
  ) u_clk_ready_sync (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (clk_ready),
    .q    (clk_ready_sync)
  );

  azc_sync #(
    .RESET_VALUE(1'b0)
  ) u_snap_upset_sync (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (snap_upset),
    .q    (snap_upset_sync)
  );

  azc_sync #(
    .RESET_VALUE(1'b0)
  ) u_geom_error_sync (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (geom_error),
    .q    (geom_error_sync)
  );

  // Load the solver cycle count when its publish flag has crossed
  azc_sync #(
    .RESET_VALUE(1'b0)
  ) u_cycles_sync (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (cycles_toggle),
    .q    (toggle_sync)
  );

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      toggle_seen   <= 1'b0;
      solver_cycles <= '0;
    end else if (toggle_sync != toggle_seen) begin
      toggle_seen   <= toggle_sync;
      solver_cycles <= cycles_held;
    end
  end

  assign busy = snapshot_busy || table_busy;

  // Decode in the setup phase, so that every output comes from a register in the access phase. An access
  // phase whose setup found the file still in reset is decoded late, instead of waiting forever.
  assign setup      = apb_psel && (!apb_penable || (!apb_pready && !table_busy));
  assign index      = apb_paddr[5:2];
  assign in_regs    = (apb_paddr[11:6] == 6'd0) && (index <= ID);
  assign in_table   = (apb_paddr[11:10] == 2'b10);
  assign config_reg = (index >= PERIOD) && (index <= BLOCK_TILES);

  always_comb begin
    case (apb_pwdata[3:0])
      4'd1, 4'd2, 4'd4, 4'd8: period_valid = 1'b1;
      default:                period_valid = 1'b0;
    endcase
  end

  always_comb begin
    error = 1'b0;
    if (apb_paddr[1:0] != 2'd0) begin
      error = 1'b1;
    end else if (in_table) begin
      error = running_sync || !clk_ready_sync || busy;
    end else if (!in_regs) begin
      error = 1'b1;
    end else if (apb_pwrite) begin
      if (index == STATUS || index == SOLVER_CYCLES || index == ID) begin
        error = 1'b1;
      end else if (index == CTRL) begin
        error = apb_pwdata[0] && !clk_ready_sync;
      end else if (config_reg && busy) begin
        error = 1'b1;
      end else if (index == PERIOD) begin
        error = !period_valid;
      end else if (index == BLOCK_TILES) begin
        error = (apb_pwdata[7:0] == 8'd0);
      end
    end
  end

  assign reg_write = setup && apb_pwrite && in_regs && !error;

  assign status = {busy, geom_error_sync, snap_upset_sync, upset_flag, iso_ack, clk_ready_sync, running_sync};

  always_comb begin
    read_value = '0;
    case (index)
      STATUS:        read_value = {25'd0, status};
      SOLVER_CYCLES: read_value = {21'd0, solver_cycles};
      UPSET_COUNT:   read_value = {15'd0, upset_flag, upset_count};
      PERIOD:        read_value = {28'd0, cfg_period};
      LOADING:       read_value = {14'd0, cfg_loading};
      DELAY0:        read_value = {16'd0, cfg_delay0};
      BIN_STEP:      read_value = {16'd0, cfg_bin_step};
      BLOCK_STEP:    read_value = {16'd0, cfg_block_step};
      PULSE_LEN:     read_value = {16'd0, cfg_pulse_len};
      BLOCK_TILES:   read_value = {24'd0, cfg_block_tiles};
      ID:            read_value = {16'd0, REVISION, 4'd0, 4'(LANES)};
      default:       read_value = '0;
    endcase
  end

  // Answer at once, or when the table access returns
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else if (setup) begin
      apb_pready  <= !table_access;
      apb_pslverr <= error;
      apb_prdata  <= (apb_pwrite || error) ? 32'd0 : read_value;
    end else if (table_complete) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= table_error;
      apb_prdata  <= table_error ? 32'd0 : table_rdata;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // Start a table access
  assign table_access = setup && in_table && !error;
  assign table_write  = apb_pwrite;
  assign table_addr   = apb_paddr[9:2];
  assign table_wdata  = apb_pwdata;

  // Engine commands
  assign ctrl_write = reg_write && (index == CTRL);
  assign ctrl_start = apb_pwdata[0];
  assign ctrl_stop  = apb_pwdata[1];

  // Triplicated configuration
  azc_tmr_reg #(
    .WIDTH      (4),
    .RESET_VALUE(4'd4)
  ) u_period (
    .clk  (pclk),
    .rst_n(prst_n),
    .write(reg_write && index == PERIOD),
    .wdata(apb_pwdata[3:0]),
    .flip ('0),
    .value(cfg_period),
    .upset(upset[0])
  );

  azc_tmr_reg #(
    .WIDTH      (18),
    .RESET_VALUE(18'h00800)
  ) u_loading (
    .clk  (pclk),
    .rst_n(prst_n),
    .write(reg_write && index == LOADING),
    .wdata(apb_pwdata[17:0]),
    .flip ((reg_write && index == INJECT) ? apb_pwdata[17:0] : 18'd0),
    .value(cfg_loading),
    .upset(upset[1])
  );

  azc_tmr_reg #(
    .WIDTH(16)
  ) u_delay0 (
    .clk  (pclk),
    .rst_n(prst_n),
    .write(reg_write && index == DELAY0),
    .wdata(apb_pwdata[15:0]),
    .flip ('0),
    .value(cfg_delay0),
    .upset(upset[2])
  );

  azc_tmr_reg #(
    .WIDTH(16)
  ) u_bin_step (
    .clk  (pclk),
    .rst_n(prst_n),
    .write(reg_write && index == BIN_STEP),
    .wdata(apb_pwdata[15:0]),
    .flip ('0),
    .value(cfg_bin_step),
    .upset(upset[3])
  );

  azc_tmr_reg #(
    .WIDTH(16)
  ) u_block_step (
    .clk  (pclk),
    .rst_n(prst_n),
    .write(reg_write && index == BLOCK_STEP),
    .wdata(apb_pwdata[15:0]),
    .flip ('0),
    .value(cfg_block_step),
    .upset(upset[4])
  );

  azc_tmr_reg #(
    .WIDTH(16)
  ) u_pulse_len (
    .clk  (pclk),
    .rst_n(prst_n),
    .write(reg_write && index == PULSE_LEN),
    .wdata(apb_pwdata[15:0]),
    .flip ('0),
    .value(cfg_pulse_len),
    .upset(upset[5])
  );

  azc_tmr_reg #(
    .WIDTH      (8),
    .RESET_VALUE(8'd1)
  ) u_block_tiles (
    .clk  (pclk),
    .rst_n(prst_n),
    .write(reg_write && index == BLOCK_TILES),
    .wdata(apb_pwdata[7:0]),
    .flip ('0),
    .value(cfg_block_tiles),
    .upset(upset[6])
  );

  // Count cycles with a disagreement among the copies
  assign any_upset   = |upset;
  assign upset_clear = reg_write && (index == UPSET_COUNT) && apb_pwdata[16];

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      upset_flag  <= 1'b0;
      upset_count <= '0;
    end else if (upset_clear) begin
      upset_flag  <= any_upset;
      upset_count <= 16'(any_upset);
    end else if (any_upset) begin
      upset_flag <= 1'b1;
      if (upset_count != 16'hFFFF) begin
        upset_count <= upset_count + 16'd1;
      end
    end
  end

endmodule
