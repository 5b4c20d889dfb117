// Engine start and configuration snapshot

module azc_snapshot (
  // APB side
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         ctrl_write,
  input  logic         ctrl_start,
  input  logic         ctrl_stop,
  input  logic         clk_ready_sync,
  output logic         busy,
  input  logic [3:0]   cfg_period,
  input  logic [17:0]  cfg_loading,
  input  logic [15:0]  cfg_delay0,
  input  logic [15:0]  cfg_bin_step,
  input  logic [15:0]  cfg_block_step,
  input  logic [15:0]  cfg_pulse_len,
  input  logic [7:0]   cfg_block_tiles,

  // Engine side
  input  logic         clk,
  input  logic         rst_n,
  input  logic         running,
  output logic         engine_start,
  output logic         engine_stop,
  input  logic         solver_busy,
  input  logic         solver_done,
  input  logic [10:0]  solver_cycles,
  output logic [10:0]  cycles_held,
  output logic         cycles_toggle,
  output logic         snap_upset,
  output logic         geom_error,

  // Table read port
  output logic         engine_req,
  input  logic         engine_grant,
  output logic         engine_read,
  output logic [3:0]   engine_addr,
  input  logic         engine_rvalid,
  input  logic [31:0]  engine_rdata,

  // Snapshot
  output logic [3:0]   period,
  output logic [17:0]  loading,
  output logic [15:0]  delay0,
  output logic [15:0]  bin_step,
  output logic [15:0]  block_step,
  output logic [15:0]  pulse_len,
  output logic [7:0]   block_tiles,
  output logic [127:0] intervals,
  output logic [63:0]  positions
);

  typedef enum logic [2:0] {
    C_WAIT_LOW,
    C_IDLE,
    C_WAIT_SOLVER,
    C_LOAD,
    C_CHECK,
    C_ACK
  } cstate_t;

  localparam int WORDS = 12;

  logic        pending_start;
  logic        pending_stop;
  logic        request;
  logic        request_sync;
  logic        ack;
  logic        ack_sync;

  // Hold the command on pclk without reset, as data of the crossing
  logic        held_start;
  logic        held_stop;

  cstate_t     cstate;
  logic        capture;
  logic [3:0]  read_word;
  logic [3:0]  load_word;
  logic        range_error;
  logic [10:0] interval_sum;
  logic [10:0] max_cycles;
  logic [3:0]  holdoff;
  logic [18:0] upset;
  logic        checked_word;
  logic        in_range;

  // Collect CTRL writes until the handshake is free
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      pending_start <= 1'b0;
      pending_stop  <= 1'b0;
      request       <= 1'b0;
    end else begin
      if (!clk_ready_sync) begin
        pending_start <= 1'b0;
        pending_stop  <= 1'b0;
      end else if (!request && !ack_sync && (pending_start || pending_stop)) begin
        pending_start <= ctrl_write && ctrl_start;
        pending_stop  <= ctrl_write && ctrl_stop;
      end else if (ctrl_write) begin
        pending_start <= pending_start || ctrl_start;
        pending_stop  <= pending_stop || ctrl_stop;
      end

      if (request && (ack_sync || !clk_ready_sync)) begin
        request <= 1'b0;
      end else if (!request && !ack_sync && (pending_start || pending_stop) && clk_ready_sync) begin
        request <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!request && !ack_sync && (pending_start || pending_stop)) begin
      held_start <= pending_start;
      held_stop  <= pending_stop;
    end
  end

  azc_sync #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (ack),
    .q    (ack_sync)
  );

  assign busy = pending_start || pending_stop || request || ack_sync;

  azc_sync #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // Serve START and STOP. Out of reset, wait for the request to be low so that a stale one is never served.
  // Drop a START whose request falls before the engine has started. Before its acknowledge the pclk side
  // lowers a request only on a reset, and presetn may have reset the configuration under it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cstate       <= C_WAIT_LOW;
      ack          <= 1'b0;
      engine_start <= 1'b0;
      engine_stop  <= 1'b0;
      engine_req   <= 1'b0;
      read_word    <= '0;
      geom_error   <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      engine_stop  <= 1'b0;
      case (cstate)
        C_WAIT_LOW: begin
          if (!request_sync) begin
            cstate <= C_IDLE;
          end
        end

        C_IDLE: begin
          if (request_sync) begin
            if (held_stop) begin
              engine_stop <= 1'b1;
              cstate      <= C_ACK;
            end else if (held_start && !running) begin
              cstate <= C_WAIT_SOLVER;
            end else begin
              cstate <= C_ACK;
            end
          end
        end

        // Change no solver input while a discarded line is still being solved
        C_WAIT_SOLVER: begin
          if (!request_sync) begin
            cstate     <= C_IDLE;
            engine_req <= 1'b0;
          end else if (!solver_busy && !solver_done) begin
            cstate     <= C_LOAD;
            geom_error <= 1'b0;
            engine_req <= 1'b1;
            read_word  <= '0;
          end
        end

        C_LOAD: begin
          if (engine_read) begin
            read_word <= read_word + 4'd1;
          end
          if (!request_sync) begin
            cstate     <= C_IDLE;
            engine_req <= 1'b0;
          end else if (engine_rvalid && load_word == 4'(WORDS - 1)) begin
            cstate     <= C_CHECK;
            engine_req <= 1'b0;
          end
        end

        C_CHECK: begin
          if (!request_sync) begin
            cstate     <= C_IDLE;
            engine_req <= 1'b0;
          end else begin
            cstate <= C_ACK;
            if (range_error || interval_sum != {1'b0, period, 6'd0}) begin
              geom_error <= 1'b1;
            end else begin
              engine_start <= 1'b1;
            end
          end
        end

        default: begin
          ack <= 1'b1;
          if (ack && !request_sync) begin
            cstate <= C_IDLE;
            ack    <= 1'b0;
          end
        end
      endcase
    end
  end

  assign capture     = (cstate == C_WAIT_SOLVER) && request_sync && !solver_busy && !solver_done;
  assign engine_read = (cstate == C_LOAD) && engine_grant && (read_word < 4'(WORDS));
  assign engine_addr = read_word;

  // Check the first P intervals as they arrive
  assign checked_word = (load_word < period);
  assign in_range     = (engine_rdata[15:0] >= 16'd16) && (engine_rdata[15:0] <= 16'd128);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_word    <= '0;
      range_error  <= 1'b0;
      interval_sum <= '0;
    end else if (capture) begin
      load_word    <= '0;
      range_error  <= 1'b0;
      interval_sum <= '0;
    end else if (engine_rvalid) begin
      load_word <= load_word + 4'd1;
      if (checked_word) begin
        interval_sum <= interval_sum + 11'(engine_rdata[7:0]);
        if (!in_range) begin
          range_error <= 1'b1;
        end
      end
    end
  end

  // Triplicated configuration snapshot
  azc_tmr_reg #(
    .WIDTH      (4),
    .RESET_VALUE(4'd4)
  ) u_period (
    .clk  (clk),
    .rst_n(rst_n),
    .write(capture),
    .wdata(cfg_period),
    .flip ('0),
    .value(period),
    .upset(upset[0])
  );

  azc_tmr_reg #(
    .WIDTH      (18),
    .RESET_VALUE(18'h00800)
  ) u_loading (
    .clk  (clk),
    .rst_n(rst_n),
    .write(capture),
    .wdata(cfg_loading),
    .flip ('0),
    .value(loading),
    .upset(upset[1])
  );

  azc_tmr_reg #(
    .WIDTH(16)
  ) u_delay0 (
    .clk  (clk),
    .rst_n(rst_n),
    .write(capture),
    .wdata(cfg_delay0),
    .flip ('0),
    .value(delay0),
    .upset(upset[2])
  );

  azc_tmr_reg #(
    .WIDTH(16)
  ) u_bin_step (
    .clk  (clk),
    .rst_n(rst_n),
    .write(capture),
    .wdata(cfg_bin_step),
    .flip ('0),
    .value(bin_step),
    .upset(upset[3])
  );

  azc_tmr_reg #(
    .WIDTH(16)
  ) u_block_step (
    .clk  (clk),
    .rst_n(rst_n),
    .write(capture),
    .wdata(cfg_block_step),
    .flip ('0),
    .value(block_step),
    .upset(upset[4])
  );

  azc_tmr_reg #(
    .WIDTH(16)
  ) u_pulse_len (
    .clk  (clk),
    .rst_n(rst_n),
    .write(capture),
    .wdata(cfg_pulse_len),
    .flip ('0),
    .value(pulse_len),
    .upset(upset[5])
  );

  azc_tmr_reg #(
    .WIDTH      (8),
    .RESET_VALUE(8'd1)
  ) u_block_tiles (
    .clk  (clk),
    .rst_n(rst_n),
    .write(capture),
    .wdata(cfg_block_tiles),
    .flip ('0),
    .value(block_tiles),
    .upset(upset[6])
  );

  // Triplicated geometry. An interval is kept to 8 bits, because the check limits it to 128.
  for (genvar g = 0; g < 8; g++) begin : g_interval
    logic [7:0] value;

    azc_tmr_reg #(
      .WIDTH(8)
    ) u_word (
      .clk  (clk),
      .rst_n(rst_n),
      .write(engine_rvalid && load_word == 4'(g)),
      .wdata(engine_rdata[7:0]),
      .flip ('0),
      .value(value),
      .upset(upset[7+g])
    );

    assign intervals[16*g +: 16] = {8'd0, value};
  end

  for (genvar c = 0; c < 4; c++) begin : g_position
    azc_tmr_reg #(
      .WIDTH(16)
    ) u_word (
      .clk  (clk),
      .rst_n(rst_n),
      .write(engine_rvalid && load_word == 4'(8 + c)),
      .wdata(engine_rdata[15:0]),
      .flip ('0),
      .value(positions[16*c +: 16]),
      .upset(upset[15+c])
    );
  end

  // Keep the snapshot upset flag until the next START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_upset <= 1'b0;
    end else if (capture) begin
      snap_upset <= 1'b0;
    end else if (|upset) begin
      snap_upset <= 1'b1;
    end
  end

  // Track the longest line and publish it for pclk at most every 16 cycles, so that it is stable while it crosses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_cycles    <= '0;
      cycles_held   <= '0;
      cycles_toggle <= 1'b0;
      holdoff       <= '0;
    end else begin
      if (capture) begin
        max_cycles <= '0;
      end else if (solver_done && solver_cycles > max_cycles) begin
        max_cycles <= solver_cycles;
      end
      if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end else if (cycles_held != max_cycles) begin
        cycles_held   <= max_cycles;
        cycles_toggle <= !cycles_toggle;
        holdoff       <= 4'd15;
      end
    end
  end

endmodule
