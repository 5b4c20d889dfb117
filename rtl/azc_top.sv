// Azimuth combiner top level

module azc_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        in0_valid,
  input  logic [31:0] in0_data,
  output logic        in0_ready,
  input  logic        in1_valid,
  input  logic [31:0] in1_data,
  output logic        in1_ready,
  input  logic        in2_valid,
  input  logic [31:0] in2_data,
  output logic        in2_ready,
  input  logic        in3_valid,
  input  logic [31:0] in3_data,
  output logic        in3_ready,

  output logic        out_valid,
  output logic [47:0] out_data,
  input  logic        out_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        pwr_iso_req,
  output logic        pwr_iso_ack,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // Lanes per partition. This must equal the default of azc_part, which is instantiated without an override.
  localparam int LANES = 1;

  // Resets
  logic clk_rst_n;
  logic pclk_rst_n;

  azc_rstgen u_clk_rstgen (
    .clk       (clk),
    .rst_port_n(rst_n),
    .test_mode (test_mode),
    .rst_n     (clk_rst_n)
  );

  azc_rstgen u_pclk_rstgen (
    .clk       (pclk),
    .rst_port_n(presetn),
    .test_mode (test_mode),
    .rst_n     (pclk_rst_n)
  );

  // Power control
  logic drained;
  logic draining;
  logic array_reset;
  logic part_rst_n;
  logic iso_enable;
  logic in_enable;

  azc_pwrctl u_pwrctl (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .rst_port_n (rst_n),
    .pclk       (pclk),
    .prst_n     (pclk_rst_n),
    .test_mode  (test_mode),
    .iso_req    (pwr_iso_req),
    .iso_ack    (pwr_iso_ack),
    .drained    (drained),
    .draining   (draining),
    .array_reset(array_reset),
    .part_rst_n (part_rst_n),
    .iso_enable (iso_enable),
    .in_enable  (in_enable)
  );

  // Partition ports, raw on the array side and clamped on the top side
  logic         port_valid [4];
  logic [31:0]  port_data [4];
  logic         port_ready [4];
  logic         part_in_valid [4];
  logic         part_in_ready [4];
  logic [1:0]   part_tile_full [4];
  logic         part_psum_valid [4];
  logic [47:0]  part_psum_data [4];
  logic [1:0]   part_scan_out [4];
  logic [7:0]   tile_full;
  logic [3:0]   psum_valid;
  logic [191:0] psum_data;
  logic [7:0]   part_scan;

  assign port_valid[0] = in0_valid;
  assign port_valid[1] = in1_valid;
  assign port_valid[2] = in2_valid;
  assign port_valid[3] = in3_valid;
  assign port_data[0]  = in0_data;
  assign port_data[1]  = in1_data;
  assign port_data[2]  = in2_data;
  assign port_data[3]  = in3_data;
  assign in0_ready     = port_ready[0];
  assign in1_ready     = port_ready[1];
  assign in2_ready     = port_ready[2];
  assign in3_ready     = port_ready[3];

  // Clamp every partition output. Clamp in_valid with the same enable as in_ready, so that the partition
  // and the port see the same transfers.
  for (genvar c = 0; c < 4; c++) begin : g_iso
    azc_clamp #(
      .WIDTH(1)
    ) u_in_valid (
      .enable(in_enable),
      .d     (port_valid[c]),
      .q     (part_in_valid[c])
    );

    azc_clamp #(
      .WIDTH(1)
    ) u_in_ready (
      .enable(in_enable),
      .d     (part_in_ready[c]),
      .q     (port_ready[c])
    );

    azc_clamp #(
      .WIDTH(2)
    ) u_tile_full (
      .enable(iso_enable),
      .d     (part_tile_full[c]),
      .q     (tile_full[2*c +: 2])
    );

    azc_clamp #(
      .WIDTH(1)
    ) u_psum_valid (
      .enable(iso_enable),
      .d     (part_psum_valid[c]),
      .q     (psum_valid[c])
    );

    azc_clamp #(
      .WIDTH(48)
    ) u_psum_data (
      .enable(iso_enable),
      .d     (part_psum_data[c]),
      .q     (psum_data[48*c +: 48])
    );

    azc_clamp #(
      .WIDTH(2)
    ) u_scan_out (
      .enable(iso_enable),
      .d     (part_scan_out[c]),
      .q     (part_scan[2*c +: 2])
    );
  end

  // Hold the scan outputs low outside shift. The top chains are stitched in the
  // flow, which gates their outputs alike.
  assign scan_out = {4'd0, part_scan & {8{scan_en}}};

  // Sequencer
  logic         engine_start;
  logic         engine_stop;
  logic         running;
  logic [3:0]   period;
  logic [17:0]  loading;
  logic [15:0]  delay0;
  logic [15:0]  bin_step;
  logic [15:0]  block_step;
  logic [15:0]  pulse_len;
  logic [7:0]   block_tiles;
  logic [127:0] intervals;
  logic [63:0]  positions;
  logic         seq_valid;
  logic [2:0]   seq_bin;
  logic [7:0]   seq_tap;
  logic [4:0]   seq_phase;
  logic         seq_tbank;
  logic         seq_wbank;
  logic         seq_fresh;
  logic         seq_last;
  logic         solver_start;
  logic [15:0]  solver_delay;
  logic         solver_bank;
  logic         solver_busy;
  logic         solver_done;
  logic [10:0]  solver_cycles;
  logic         sum_valid;
  logic [47:0]  sum_data;
  logic         release_credit;
  logic         buffer_empty;

  azc_seq #(
    .LANES(LANES)
  ) u_seq (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .engine_start  (engine_start),
    .engine_stop   (engine_stop),
    .running       (running),
    .period        (period),
    .delay0        (delay0),
    .bin_step      (bin_step),
    .block_step    (block_step),
    .block_tiles   (block_tiles),
    .intervals     (intervals),
    .array_reset   (array_reset),
    .draining      (draining),
    .drained       (drained),
    .tile_full     (tile_full),
    .seq_valid     (seq_valid),
    .seq_bin       (seq_bin),
    .seq_tap       (seq_tap),
    .seq_phase     (seq_phase),
    .seq_tbank     (seq_tbank),
    .seq_wbank     (seq_wbank),
    .seq_fresh     (seq_fresh),
    .seq_last      (seq_last),
    .solver_start  (solver_start),
    .solver_delay  (solver_delay),
    .solver_bank   (solver_bank),
    .solver_busy   (solver_busy),
    .solver_done   (solver_done),
    .sum_write     (sum_valid),
    .release_credit(release_credit),
    .buffer_empty  (buffer_empty)
  );

  // Weight solver on a clock gated while it is idle
  logic         solver_clk;
  logic         solver_enable;
  logic [2:0]   solver_linger;
  logic         wt_valid;
  logic         wt_bank;
  logic [6:0]   wt_addr;
  logic [127:0] wt_data;

  // Keep the clock for a few cycles after done so that the solver's output registers return to idle
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      solver_linger <= 3'd7;
    end else if (solver_start || solver_busy || solver_done) begin
      solver_linger <= 3'd7;
    end else if (solver_linger != 3'd0) begin
      solver_linger <= solver_linger - 3'd1;
    end
  end

  assign solver_enable = solver_start || solver_busy || (solver_linger != 3'd0);

  azc_cgate u_solver_cgate (
    .clk      (clk),
    .enable   (solver_enable),
    .test_mode(test_mode),
    .gclk     (solver_clk)
  );

  azc_solver #(
    .LANES(LANES)
  ) u_solver (
    .clk      (solver_clk),
    .rst_n    (clk_rst_n),
    .start    (solver_start),
    .period   (period),
    .loading  (loading),
    .delay    (solver_delay),
    .pulse_len(pulse_len),
    .intervals(intervals),
    .positions(positions),
    .bank     (solver_bank),
    .busy     (solver_busy),
    .done     (solver_done),
    .cycles   (solver_cycles),
    .wt_valid (wt_valid),
    .wt_bank  (wt_bank),
    .wt_addr  (wt_addr),
    .wt_data  (wt_data)
  );

  // Partitions
  azc_part u_part0 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .in_valid  (part_in_valid[0]),
    .in_data   (port_data[0]),
    .in_ready  (part_in_ready[0]),
    .seq_valid (seq_valid),
    .seq_bin   (seq_bin),
    .seq_tap   (seq_tap),
    .seq_phase (seq_phase),
    .seq_tbank (seq_tbank),
    .seq_wbank (seq_wbank),
    .seq_fresh (seq_fresh),
    .seq_last  (seq_last),
    .wt_valid  (wt_valid),
    .wt_bank   (wt_bank),
    .wt_addr   (wt_addr),
    .wt_data   (wt_data[31:0]),
    .tile_full (part_tile_full[0]),
    .psum_valid(part_psum_valid[0]),
    .psum_data (part_psum_data[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (part_scan_out[0])
  );

  azc_part u_part1 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .in_valid  (part_in_valid[1]),
    .in_data   (port_data[1]),
    .in_ready  (part_in_ready[1]),
    .seq_valid (seq_valid),
    .seq_bin   (seq_bin),
    .seq_tap   (seq_tap),
    .seq_phase (seq_phase),
    .seq_tbank (seq_tbank),
    .seq_wbank (seq_wbank),
    .seq_fresh (seq_fresh),
    .seq_last  (seq_last),
    .wt_valid  (wt_valid),
    .wt_bank   (wt_bank),
    .wt_addr   (wt_addr),
    .wt_data   (wt_data[63:32]),
    .tile_full (part_tile_full[1]),
    .psum_valid(part_psum_valid[1]),
    .psum_data (part_psum_data[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (part_scan_out[1])
  );

  azc_part u_part2 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .in_valid  (part_in_valid[2]),
    .in_data   (port_data[2]),
    .in_ready  (part_in_ready[2]),
    .seq_valid (seq_valid),
    .seq_bin   (seq_bin),
    .seq_tap   (seq_tap),
    .seq_phase (seq_phase),
    .seq_tbank (seq_tbank),
    .seq_wbank (seq_wbank),
    .seq_fresh (seq_fresh),
    .seq_last  (seq_last),
    .wt_valid  (wt_valid),
    .wt_bank   (wt_bank),
    .wt_addr   (wt_addr),
    .wt_data   (wt_data[95:64]),
    .tile_full (part_tile_full[2]),
    .psum_valid(part_psum_valid[2]),
    .psum_data (part_psum_data[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (part_scan_out[2])
  );

  azc_part u_part3 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .in_valid  (part_in_valid[3]),
    .in_data   (port_data[3]),
    .in_ready  (part_in_ready[3]),
    .seq_valid (seq_valid),
    .seq_bin   (seq_bin),
    .seq_tap   (seq_tap),
    .seq_phase (seq_phase),
    .seq_tbank (seq_tbank),
    .seq_wbank (seq_wbank),
    .seq_fresh (seq_fresh),
    .seq_last  (seq_last),
    .wt_valid  (wt_valid),
    .wt_bank   (wt_bank),
    .wt_addr   (wt_addr),
    .wt_data   (wt_data[127:96]),
    .tile_full (part_tile_full[3]),
    .psum_valid(part_psum_valid[3]),
    .psum_data (part_psum_data[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (part_scan_out[3])
  );

  // Four-way sum and output buffer
  azc_sum u_sum (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .psum_valid(psum_valid),
    .psum_data (psum_data),
    .sum_valid (sum_valid),
    .sum_data  (sum_data)
  );

  azc_outbuf u_outbuf (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .write         (sum_valid),
    .wdata         (sum_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .release_credit(release_credit),
    .empty         (buffer_empty)
  );

  // Register file
  logic         clk_ready;
  logic         clk_ready_sync;
  logic         snap_upset;
  logic         geom_error;
  logic [10:0]  cycles_held;
  logic         cycles_toggle;
  logic         snapshot_busy;
  logic         ctrl_write;
  logic         ctrl_start;
  logic         ctrl_stop;
  logic         table_busy;
  logic         table_access;
  logic         table_write;
  logic [7:0]   table_addr;
  logic [31:0]  table_wdata;
  logic         table_complete;
  logic         table_error;
  logic [31:0]  table_rdata;
  logic [3:0]   cfg_period;
  logic [17:0]  cfg_loading;
  logic [15:0]  cfg_delay0;
  logic [15:0]  cfg_bin_step;
  logic [15:0]  cfg_block_step;
  logic [15:0]  cfg_pulse_len;
  logic [7:0]   cfg_block_tiles;

  azc_regfile #(
    .LANES(LANES)
  ) u_regfile (
    .pclk           (pclk),
    .prst_n         (pclk_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .running        (running),
    .clk_ready      (clk_ready),
    .snap_upset     (snap_upset),
    .geom_error     (geom_error),
    .iso_ack        (pwr_iso_ack),
    .cycles_held    (cycles_held),
    .cycles_toggle  (cycles_toggle),
    .clk_ready_sync (clk_ready_sync),
    .snapshot_busy  (snapshot_busy),
    .ctrl_write     (ctrl_write),
    .ctrl_start     (ctrl_start),
    .ctrl_stop      (ctrl_stop),
    .table_busy     (table_busy),
    .table_access   (table_access),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_complete (table_complete),
    .table_error    (table_error),
    .table_rdata    (table_rdata),
    .cfg_period     (cfg_period),
    .cfg_loading    (cfg_loading),
    .cfg_delay0     (cfg_delay0),
    .cfg_bin_step   (cfg_bin_step),
    .cfg_block_step (cfg_block_step),
    .cfg_pulse_len  (cfg_pulse_len),
    .cfg_block_tiles(cfg_block_tiles)
  );

  // Engine start and snapshot
  logic         engine_req;
  logic         engine_grant;
  logic         engine_read;
  logic [3:0]   engine_addr;
  logic         engine_rvalid;
  logic [31:0]  engine_rdata;

  azc_snapshot u_snapshot (
    .pclk           (pclk),
    .prst_n         (pclk_rst_n),
    .ctrl_write     (ctrl_write),
    .ctrl_start     (ctrl_start),
    .ctrl_stop      (ctrl_stop),
    .clk_ready_sync (clk_ready_sync),
    .busy           (snapshot_busy),
    .cfg_period     (cfg_period),
    .cfg_loading    (cfg_loading),
    .cfg_delay0     (cfg_delay0),
    .cfg_bin_step   (cfg_bin_step),
    .cfg_block_step (cfg_block_step),
    .cfg_pulse_len  (cfg_pulse_len),
    .cfg_block_tiles(cfg_block_tiles),
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .running        (running),
    .engine_start   (engine_start),
    .engine_stop    (engine_stop),
    .solver_busy    (solver_busy),
    .solver_done    (solver_done),
    .solver_cycles  (solver_cycles),
    .cycles_held    (cycles_held),
    .cycles_toggle  (cycles_toggle),
    .snap_upset     (snap_upset),
    .geom_error     (geom_error),
    .engine_req     (engine_req),
    .engine_grant   (engine_grant),
    .engine_read    (engine_read),
    .engine_addr    (engine_addr),
    .engine_rvalid  (engine_rvalid),
    .engine_rdata   (engine_rdata),
    .period         (period),
    .loading        (loading),
    .delay0         (delay0),
    .bin_step       (bin_step),
    .block_step     (block_step),
    .pulse_len      (pulse_len),
    .block_tiles    (block_tiles),
    .intervals      (intervals),
    .positions      (positions)
  );

  // Table SRAM and its access
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [31:0]  sram_wdata;
  logic [31:0]  sram_rdata;

  azc_table u_table (
    .pclk          (pclk),
    .prst_n        (pclk_rst_n),
    .access        (table_access),
    .access_write  (table_write),
    .access_addr   (table_addr),
    .access_wdata  (table_wdata),
    .clk_ready_sync(clk_ready_sync),
    .complete      (table_complete),
    .complete_error(table_error),
    .complete_rdata(table_rdata),
    .busy          (table_busy),
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .clk_ready     (clk_ready),
    .engine_req    (engine_req),
    .engine_grant  (engine_grant),
    .engine_read   (engine_read),
    .engine_addr   (engine_addr),
    .engine_rvalid (engine_rvalid),
    .engine_rdata  (engine_rdata),
    .sram_enable   (sram_enable),
    .sram_write    (sram_write),
    .sram_address  (sram_address),
    .sram_wdata    (sram_wdata),
    .sram_rdata    (sram_rdata)
  );

  azc_sram_256x32 u_table_sram (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(sram_wdata),
    .write_mask(32'hFFFFFFFF),
    .read_data (sram_rdata)
  );

endmodule
