// presetn with the array isolated

  localparam int ACCESS_TABLE = 0;
  localparam int ACCESS_STATUS = 1;
  localparam int ACCESS_CONFIG = 2;

  // The pclk logic leaves reset at the second rising pclk edge after presetn rises, through its two-stage
  // synchronizer. Two pclk cycles later pwr_iso_ack is high again, and an access made meanwhile has completed.
  localparam int RESET_RELEASE_EDGES = 2;
  localparam int ACK_LOW_EDGES = RESET_RELEASE_EDGES + 1;
  localparam int ACCESS_DONE_EDGE = RESET_RELEASE_EDGES + 2;

  bit ack_watch = 1'b0;
  bit ack_previous = 1'b1;
  int ack_edges = -1;
  int ack_low_edges = 0;

  // Follow pwr_iso_ack on every rising pclk edge. The acknowledge is taken 1 ns after the edge, once the
  // synchronizer has moved, and the cycle counts as reset when presetn is low at either time. ack_edges counts
  // the edges since presetn rose.
  always @(posedge pclk) begin
    bit in_reset;
    in_reset = !presetn;
    #1.0;
    in_reset = in_reset || !presetn;
    if (!ack_watch) begin
      ack_edges = -1;
    end else if (in_reset) begin
      if (pwr_iso_ack) fail("pwr_iso_ack high while presetn is low");
      ack_edges = 0;
      ack_low_edges = 0;
    end else begin
      if (ack_edges >= 0) ack_edges++;
      if (!pwr_iso_ack && ack_edges > 0 && ack_low_edges == ack_edges - 1) begin
        ack_low_edges = ack_edges;
        if (ack_edges == ACK_LOW_EDGES + 1)
          fail($sformatf("pwr_iso_ack still low at rising pclk edge %0d after presetn", ack_edges));
      end else if (!pwr_iso_ack && ack_previous) begin
        fail("pwr_iso_ack fell with presetn high and the array isolated");
      end
    end
    ack_previous = pwr_iso_ack;
  end

  // check the asynchronous assertion
  always @(negedge presetn) begin
    #0.5;
    if (ack_watch && pwr_iso_ack) fail("pwr_iso_ack still high 0.5 ns after presetn fell");
  end

  // Check the clamps on every clk cycle of the watch
  always @(negedge clk) begin
    if (ack_watch) begin
      if (in_ready != 4'b0000) fail($sformatf("inC_ready %b with the array isolated, presetn %0d", in_ready, presetn));
      if (out_valid) fail($sformatf("out_valid high with the array isolated, presetn %0d", presetn));
    end
  end

  function automatic string access_name(input int access);
    case (access)
      ACCESS_TABLE: return "TABLE read";
      ACCESS_STATUS: return "STATUS read";
      default: return "LOADING write";
    endcase
  endfunction

  // Pulse presetn phase_ns after a falling pclk edge, then make one access in the first pclk cycle after it
  task automatic isolated_presetn_trial(input int access, input real phase_ns, input real length_ns);
    logic [31:0] data;
    apb_result_t result;
    int waits;
    bit ack_in_access;
    int done_edge;
    real release_phase;
    int ack_low;

    if (!pwr_iso_ack) fail("pwr_iso_ack low before presetn with the array isolated");

    // pulse, with an access held through the long one
    @(negedge pclk);
    #(phase_ns);
    fork
      pulse_apb_reset(length_ns);
      if (length_ns >= 8.0 * PCLK_PERIOD_NS) probe_apb_in_reset(5);
    join

    // Start the access at the next falling edge, unless the reset ended on one
    release_phase = phase_ns + length_ns - PCLK_PERIOD_NS * $floor((phase_ns + length_ns) / PCLK_PERIOD_NS);
    if (release_phase > 0.001 && release_phase < PCLK_PERIOD_NS - 0.001) @(negedge pclk);
    apb_idle_time = $realtime;
    fork
      case (access)
        ACCESS_TABLE: apb_transfer(1'b0, REG_TABLE + 12'd48, '0, data, result, waits, 20);
        ACCESS_STATUS: apb_transfer(1'b0, REG_STATUS, '0, data, result, waits, 20);
        default: apb_transfer(1'b1, REG_LOADING, 32'h1357, data, result, waits, 20);
      endcase
      begin
        @(negedge pclk);
        while (!apb_pready) @(negedge pclk);
        ack_in_access = pwr_iso_ack;
        done_edge = ack_edges + 1;
      end
    join

    // judge the access
    if (done_edge > ACCESS_DONE_EDGE)
      fail($sformatf("%s after presetn completed at rising pclk edge %0d after it, %0d wait cycles",
                     access_name(access), done_edge, waits));
    case (access)
      ACCESS_TABLE: begin
        if (result != APB_ERROR) fail($sformatf("TABLE read after presetn answered %s", result_text(result)));
      end
      ACCESS_STATUS: begin
        if (result != APB_OKAY) fail($sformatf("STATUS read after presetn answered %s", result_text(result)));
        if (!data[STATUS_RUNNING]) fail("STATUS.RUNNING reads 0 after presetn while the engine runs");
        if (data[STATUS_ISOLATED] != ack_in_access)
          fail($sformatf("STATUS.ISOLATED reads %0d with pwr_iso_ack %0d", data[STATUS_ISOLATED], ack_in_access));
      end
      default: begin
        if (result != APB_OKAY) fail($sformatf("LOADING write after presetn answered %s", result_text(result)));
      end
    endcase

    // acknowledge back and steady
    repeat (12) @(negedge pclk);
    ack_low = ack_low_edges;
    if (!pwr_iso_ack) fail("pwr_iso_ack low 12 pclk cycles after presetn with the request high");
    if (access == ACCESS_CONFIG) check_reg(REG_LOADING, 32'h1357);
    $display("presetn %0.1f ns from pclk phase %0.3f ns: pwr_iso_ack low at %0d rising pclk edges after it,",
             length_ns, phase_ns, ack_low);
    $display("  %s %s at edge %0d (%0d wait cycles)", access_name(access), result_text(result), done_edge, waits);
  endtask

  task automatic test_power_presetn();
    logic [31:0] status;
    real phases [3];
    real lengths [3];

    load_case(case_name);
    if (take_count < 2) fail_stop("the case needs a second take for the power-up");
    apb_reset_min_ns = 4.0 * PCLK_PERIOD_NS;
    source_pause_percent = 5;
    sink_mode = SINK_RANDOM;
    sink_stall_percent = 5;
    apply_setup();
    start_engine();
    power_up();

    // Send the first tile of take 0 and power down once the channels have delivered it
    begin_take(0);
    foreach (source_limit[c]) source_limit[c] = TILE_SAMPLES;
    sink_count = TILE_OUTPUTS;
    wait_sources();
    @(negedge pclk);
    pwr_iso_req = 1'b1;
    $display("power-down requested at clk cycle %0d, %0d of %0d outputs out", cycle, sink_index, sink_count);

    // Offer take 1 once the request has blocked the inputs
    wait (request_cycles >= 10);
    source_take = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      source_index[c] = 0;
      source_limit[c] = sample_count[1][c];
      source_fire[c] = 1'b0;
    end
    wait_drain();
    $display("pwr_iso_ack high at clk cycle %0d", cycle);
    if (sink_index != sink_count)
      fail($sformatf("pwr_iso_ack rose with %0d of %0d outputs out", sink_index, sink_count));

    // Pulse presetn at the minimum length, longer, and from a random pclk phase away from the rising edge
    phases = '{0.0, 0.0, $urandom_range(19500, 500) / 1000.0};
    if (phases[2] > 9.5 && phases[2] < 10.5) phases[2] += 1.0;
    lengths = '{apb_reset_min_ns, 9.0 * PCLK_PERIOD_NS + 7.3, apb_reset_min_ns};
    repeat (20) @(negedge pclk);
    ack_previous = pwr_iso_ack;
    ack_watch = 1'b1;
    for (int trial = 0; trial < 3; trial++) isolated_presetn_trial(trial, phases[trial], lengths[trial]);
    ack_watch = 1'b0;

    // nothing taken or given while isolated
    for (int c = 0; c < CHANNELS; c++) begin
      if (source_index[c] != 0) fail($sformatf("channel %0d took %0d samples while isolated", c, source_index[c]));
    end
    if (sink_index != sink_count) fail("an output came while the array was isolated");
    wait_status(32'h1 << STATUS_CLK_READY, 32'h1 << STATUS_CLK_READY, 20, "CLK_READY after presetn");
    read_status(status);
    if (!status[STATUS_ISOLATED]) fail("STATUS.ISOLATED is 0 after presetn with the array isolated");
    if (!status[STATUS_RUNNING]) fail("the engine stopped during presetn");

    // The engine runs on its snapshot, so take 1 matches the model although presetn and the LOADING write
    // changed the registers
    sink_take = 1;
    sink_index = 0;
    sink_count = output_count[1];
    $display("take 1 begins at power-up");
    power_up();
    wait_outputs(output_count[1]);
    wait_sources();
    $display("take 1 after presetn: %0d outputs checked, %0d mismatches", sink_index, mismatches);
    check_quiet(300);
  endtask
