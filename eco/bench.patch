--- a/tb/azc_tb.sv	2026-12-25 16:19:05.567533807 +0000
+++ b/tb/azc_tb.sv	2026-12-25 16:28:15.580993784 +0000
@@ -1615,6 +1615,8 @@
     check_reg(REG_STATUS, 32'h6);
   endtask
 
+  `include "azc_tb_presetn.svh"
+
   // ---------------------------------------------------------------------------------------------------------------
   // Test selection
 
@@ -1660,8 +1662,22 @@
       "resets": test_resets();
       "resets_min": test_resets_min();
       "registers": test_registers();
+      "presetn_handshake": test_presetn_handshake();
       default: fail_stop({"unknown test ", test_name});
     endcase
+
+    // Run the handshake reset test after another, from a new reset, since the sign-off bench takes twelve
+    // runs at most
+    if ($test$plusargs("presetn_handshake") && test_name != "presetn_handshake") begin
+      stop_traffic();
+      source_pause_percent = 0;
+      sink_mode = SINK_READY;
+      sink_stall_percent = 0;
+      reset_all();
+      wait_status(32'h1 << STATUS_CLK_READY, 32'h1 << STATUS_CLK_READY, 20, "CLK_READY after reset");
+      case_name = "presetn_handshake";
+      test_presetn_handshake();
+    end
     finish_run();
   end
 
--- a/tb/azc_tb_presetn.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/azc_tb_presetn.svh	2026-12-25 17:24:59.183788803 +0000
@@ -0,0 +1,315 @@
+// presetn during the START and STOP handshakes
+
+  localparam int HANDSHAKE_START = 0;
+  localparam int HANDSHAKE_STOP = 1;
+  localparam int HANDSHAKE_RESTART = 2;
+  localparam int HANDSHAKE_OUTPUTS = LINE_OUTPUTS + 64;
+
+  // Watch a stopped engine for longer than the first solve at the reset PERIOD of 4 (1,112 cycles), so that an
+  // engine started on that configuration would show an output
+  localparam int HANDSHAKE_QUIET = 1250;
+  localparam int HANDSHAKE_PATIENCE = 4000;
+  localparam logic [31:0] IDLE_MASK = (32'h1 << STATUS_CLK_READY) | (32'h1 << STATUS_BUSY);
+
+  int handshake_trials = 0;
+  int handshake_failed = 0;
+  int handshake_outcomes [3][2] = '{'{0, 0}, '{0, 0}, '{0, 0}};
+
+  function automatic string handshake_name(input int kind);
+    case (kind)
+      HANDSHAKE_START: return "START";
+      HANDSHAKE_STOP: return "STOP";
+      default: return "START after STOP";
+    endcase
+  endfunction
+
+  function automatic string outcome_name(input int kind, input bit running);
+    if (kind == HANDSHAKE_STOP) return running ? "kept running" : "stopped";
+    return running ? "started" : "not started";
+  endfunction
+
+  // Write the configuration registers of the case, which presetn returns to their reset values
+  task automatic write_configuration();
+    for (int i = 0; i < setup_count; i++) begin
+      if (setup_words[i][43:32] < REG_TABLE) write_reg(setup_words[i][43:32], setup_words[i][31:0]);
+    end
+  endtask
+
+  // Reset the clk domain, which stops the engine and empties the tile banks. The reset is asserted 1 ns after a
+  // falling clk edge, so that the sink cannot take an output in the same time step.
+  task automatic abort_trial();
+    @(negedge clk);
+    #1.0;
+    stop_traffic();
+    pulse_clk_reset(clk_reset_min_ns);
+  endtask
+
+  // Bring the engine to the state in which the handshake under test begins
+  task automatic prepare_handshake_trial(input int kind);
+    abort_trial();
+    wait_status(IDLE_MASK | (32'h1 << STATUS_RUNNING), 32'h1 << STATUS_CLK_READY, 60,
+                "an idle clk domain after rst_n");
+    write_configuration();
+    wait_ack(1'b0, 400);
+
+    // start the engine on the programmed configuration
+    if (kind != HANDSHAKE_START) begin
+      write_reg(REG_CTRL, 32'h1);
+      wait_status(32'h1 << STATUS_BUSY, 0, 100, "the START handshake");
+      wait_status((32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_GEOM_ERROR), 32'h1 << STATUS_RUNNING, 20,
+                  "RUNNING after START");
+    end
+
+    // Stop it again while the solver still works on the first line, so that the next START must wait for it
+    if (kind == HANDSHAKE_RESTART) begin
+      write_reg(REG_CTRL, 32'h2);
+      wait_status((32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_BUSY), 0, 100, "RUNNING low after STOP");
+    end
+  endtask
+
+  // Write CTRL and pulse presetn, unless length_ns is zero, offset pclk cycles and phase_ns after the rising
+  // edge that completes the write. Offset -1 lands in the access phase, before that edge.
+  task automatic handshake_write(input int kind, input int offset, input real phase_ns, input real length_ns,
+                                 output apb_result_t result, output realtime written);
+    logic [31:0] unused;
+    int waits;
+    @(negedge pclk);
+    apb_idle_time = $realtime;
+    written = $realtime + 1.5 * PCLK_PERIOD_NS;
+    fork
+      apb_transfer(1'b1, REG_CTRL, (kind == HANDSHAKE_STOP) ? 32'h2 : 32'h1, unused, result, waits, 20);
+      if (length_ns > 0.0) begin
+        #(1.5 * PCLK_PERIOD_NS + real'(offset) * PCLK_PERIOD_NS + phase_ns);
+        pulse_apb_reset(length_ns);
+      end
+    join
+  endtask
+
+  // Count the pclk cycles from the write until STATUS reads show RUNNING changed and BUSY low
+  task automatic measure_handshake(input int kind, input realtime written, output int change, output int busy);
+    logic [31:0] status;
+    int cycles;
+    change = -1;
+    for (int i = 0; i < 1000; i++) begin
+      read_status(status);
+      cycles = int'(($realtime - 0.5 * PCLK_PERIOD_NS - written) / PCLK_PERIOD_NS);
+      if (status[STATUS_RUNNING] == (kind != HANDSHAKE_STOP) && change < 0) change = cycles;
+      if (!status[STATUS_BUSY]) begin
+        busy = cycles;
+        if (change < 0) change = busy;
+        return;
+      end
+    end
+    fail_stop("BUSY stays high after a CTRL write without presetn");
+  endtask
+
+  // Offer one tile, which waits in the banks while the engine is stopped
+  task automatic send_tile();
+    sink_take = 0;
+    sink_index = 0;
+    sink_count = 0;
+    source_take = 0;
+    for (int c = 0; c < CHANNELS; c++) begin
+      source_index[c] = 0;
+      source_limit[c] = TILE_SAMPLES;
+      source_fire[c] = 1'b0;
+    end
+    source_on = 1'b1;
+  endtask
+
+  // Check the first outputs of the tile against the model, or require that none appears. The trial is aborted
+  // at the first wrong output, so that it costs one error.
+  task automatic check_handshake_outcome(input bit running, output string detail, output bit aborted);
+    int mismatches_before;
+    int extra_before;
+    int last_index;
+    longint last_cycle;
+
+    mismatches_before = mismatches;
+    extra_before = extra_outputs;
+    if (!source_on) send_tile();
+    sink_count = running ? output_count[0] : 0;
+
+    aborted = 1'b0;
+    if (running) begin
+      last_index = 0;
+      last_cycle = cycle;
+      while (sink_index < HANDSHAKE_OUTPUTS && mismatches == mismatches_before && extra_outputs == extra_before) begin
+        @(negedge clk);
+        if (sink_index != last_index) begin
+          last_index = sink_index;
+          last_cycle = cycle;
+        end else if (cycle - last_cycle > longint'(HANDSHAKE_PATIENCE)) begin
+          fail($sformatf("RUNNING reads 1 but no output came for %0d clk cycles, %0d outputs received",
+                         HANDSHAKE_PATIENCE, sink_index));
+          break;
+        end
+      end
+      if (mismatches != mismatches_before || extra_outputs != extra_before) begin
+        abort_trial();
+        aborted = 1'b1;
+        detail = $sformatf("output %0d differs from the model", sink_index - 1);
+      end else if (sink_index >= HANDSHAKE_OUTPUTS) detail = $sformatf("%0d outputs match", HANDSHAKE_OUTPUTS);
+      else detail = $sformatf("%0d outputs", sink_index);
+    end else begin
+      last_cycle = cycle;
+      while (!sources_done() && cycle - last_cycle < longint'(HANDSHAKE_PATIENCE)) @(negedge clk);
+      if (!sources_done()) fail("the channels did not take a tile while the engine was stopped");
+      while (cycle - last_cycle < longint'(HANDSHAKE_QUIET)) begin
+        @(negedge clk);
+        if (extra_outputs != extra_before) break;
+      end
+      detail = "no output";
+      if (extra_outputs != extra_before) begin
+        abort_trial();
+        aborted = 1'b1;
+        detail = "an output appeared";
+      end
+    end
+  endtask
+
+  // One trial: the handshake with presetn at an offset, then the outcome that STATUS gives
+  task automatic handshake_trial(input int kind, input int offset, input real phase_ns, input real length_ns,
+                                 output int change, output int busy);
+    logic [31:0] status;
+    apb_result_t result;
+    realtime written;
+    bit running;
+    bit aborted;
+    string detail;
+    string place;
+    string verdict;
+    int errors_before;
+
+    prepare_handshake_trial(kind);
+    errors_before = errors;
+
+    // Offer the tile with a START, since the engine reads none before it starts. A STOP would finish it first.
+    if (kind != HANDSHAKE_STOP) send_tile();
+    handshake_write(kind, offset, phase_ns, length_ns, result, written);
+    change = -1;
+    busy = 0;
+    if (length_ns > 0.0) settle_apb_reset();
+    else measure_handshake(kind, written, change, busy);
+
+    // Read RUNNING once the handshake is idle and the synchronizer holds the true state
+    wait_status(IDLE_MASK, 32'h1 << STATUS_CLK_READY, 60, "an idle handshake after presetn");
+    repeat (4) @(negedge pclk);
+    read_reg_stable(REG_STATUS, status);
+    running = status[STATUS_RUNNING];
+
+    // A dropped START may leave GEOM_ERROR and SNAP_UPSET set, so only a running engine is held to them
+    if (status[STATUS_GEOM_ERROR] && (running || kind == HANDSHAKE_STOP))
+      fail($sformatf("GEOM_ERROR is set with RUNNING %0d after a %s", running, handshake_name(kind)));
+    if (status[STATUS_SNAP_UPSET] && (running || kind == HANDSHAKE_STOP))
+      fail("SNAP_UPSET is set, so the snapshot copies of the running engine disagreed");
+
+    check_handshake_outcome(running, detail, aborted);
+    if (!aborted) read_status(status);
+    if (!aborted && status[STATUS_RUNNING] != running)
+      fail($sformatf("RUNNING read %0d after the reset and %0d once the tile was sent", running,
+                     status[STATUS_RUNNING]));
+
+    // report the trial
+    if (length_ns > 0.0) place = $sformatf("presetn %5.1f ns at cycle %3d + %4.1f ns", length_ns, offset, phase_ns);
+    else place = $sformatf("no reset, RUNNING changed after %0d, BUSY low after %0d cycles", change, busy);
+    handshake_trials++;
+    handshake_outcomes[kind][running]++;
+    verdict = "";
+    if (errors != errors_before) begin
+      handshake_failed++;
+      verdict = ", FAIL";
+    end
+    $display("%-16s %s: write %-7s %-12s %s%s", handshake_name(kind), place, result_text(result),
+             outcome_name(kind, running), detail, verdict);
+  endtask
+
+  typedef struct {
+    int kind;
+    int offset;
+    real phase_ns;
+    real length_ns;
+  } handshake_point_t;
+
+  handshake_point_t handshake_points [$];
+
+  function automatic void add_point(input int kind, input int offset, input real phase_ns, input real length_ns);
+    handshake_point_t point;
+    point.kind = kind;
+    point.offset = offset;
+    point.phase_ns = phase_ns;
+    point.length_ns = length_ns;
+    handshake_points.push_back(point);
+  endfunction
+
+  // Plan the sweep of presetn over a handshake. Up to the change of RUNNING, every cycle gets three points at the
+  // minimum length, so that the reset also falls in every clk cycle. The cycles after it get one point, and every
+  // fourth cycle also a longer pulse. A wait for the solver from first_wait to last_wait is sampled every 32 cycles.
+  function automatic void plan_sweep(input int kind, input int change, input int busy, input int first_wait,
+                                     input int last_wait);
+    real phases [3];
+    real long_ns;
+    int offset;
+
+    phases = '{2.5, 8.5, 15.0};
+    long_ns = 9.0 * PCLK_PERIOD_NS + 7.3;
+    offset = -1;
+    while (offset <= busy + 1) begin
+      if (offset >= first_wait && offset < last_wait) begin
+        add_point(kind, offset, phases[1], ((offset / 32) % 2 == 1) ? long_ns : apb_reset_min_ns);
+        offset = (offset + 32 < last_wait) ? offset + 32 : last_wait;
+      end else begin
+        if (offset <= change) begin
+          foreach (phases[i]) add_point(kind, offset, phases[i], apb_reset_min_ns);
+        end else begin
+          add_point(kind, offset, phases[(offset + 1) % 3], apb_reset_min_ns);
+        end
+        if (offset % 4 == 0) add_point(kind, offset, 12.0, long_ns);
+        offset++;
+      end
+    end
+  endfunction
+
+  // Run the trials from one call site, because the simulator inlines every call of a task with delays
+  task automatic test_presetn_handshake();
+    handshake_point_t point;
+    int change;
+    int busy;
+    int last_kind;
+
+    load_case(case_name);
+    if (output_count[0] < HANDSHAKE_OUTPUTS) fail_stop("the case has too few outputs for the handshake test");
+    if (!$test$plusargs("max_cycles=")) max_cycles = 1500000;
+    clk_reset_min_ns = (8.0 * clk_period_ns > 3.0 * PCLK_PERIOD_NS) ? 8.0 * clk_period_ns : 3.0 * PCLK_PERIOD_NS;
+    apb_reset_min_ns = 4.0 * PCLK_PERIOD_NS;
+    apply_setup();
+    power_up();
+
+    // Measure each handshake without a reset first, which plans its sweep
+    for (int kind = 0; kind < 3; kind++) add_point(kind, 0, 0.0, 0.0);
+    last_kind = -1;
+    while (handshake_points.size() > 0) begin
+      point = handshake_points.pop_front();
+      if (point.length_ns > 0.0 && point.kind != last_kind)
+        $display("sweep of presetn over a %s handshake", handshake_name(point.kind));
+      if (point.length_ns > 0.0) last_kind = point.kind;
+      handshake_trial(point.kind, point.offset, point.phase_ns, point.length_ns, change, busy);
+      if (point.length_ns > 0.0) continue;
+
+      // each reference must give its programmed outcome
+      if (handshake_outcomes[point.kind][point.kind != HANDSHAKE_STOP] != 1)
+        fail_stop({handshake_name(point.kind), " without presetn did not give its outcome"});
+
+      // A START after STOP waits up to a line time for the solver to finish the discarded line. RUNNING shows a
+      // start through its synchronizer and the polling about 6 cycles late, so every cycle is swept from 10 before.
+      if (point.kind == HANDSHAKE_RESTART) plan_sweep(point.kind, change, busy, 2, change - 10);
+      else plan_sweep(point.kind, change, busy, 0, 0);
+    end
+
+    // summary
+    $display("presetn_handshake: %0d trials, START %0d started and %0d not, STOP %0d stopped and %0d kept running,",
+             handshake_trials, handshake_outcomes[0][1], handshake_outcomes[0][0], handshake_outcomes[1][0],
+             handshake_outcomes[1][1]);
+    $display("  START after STOP %0d started and %0d not", handshake_outcomes[2][1], handshake_outcomes[2][0]);
+    $display("presetn_handshake: %0d of %0d trials failed", handshake_failed, handshake_trials);
+  endtask
