// Morbihan-AZC top-level testbench

module azc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_SOLVER_CYCLES = 12'h008;
  localparam logic [11:0] REG_UPSET_COUNT = 12'h00C;
  localparam logic [11:0] REG_PERIOD = 12'h010;
  localparam logic [11:0] REG_LOADING = 12'h014;
  localparam logic [11:0] REG_DELAY0 = 12'h018;
  localparam logic [11:0] REG_BIN_STEP = 12'h01C;
  localparam logic [11:0] REG_BLOCK_STEP = 12'h020;
  localparam logic [11:0] REG_PULSE_LEN = 12'h024;
  localparam logic [11:0] REG_BLOCK_TILES = 12'h028;
  localparam logic [11:0] REG_INJECT = 12'h02C;
  localparam logic [11:0] REG_ID = 12'h030;
  localparam logic [11:0] REG_TABLE = 12'h800;

  // STATUS fields
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_CLK_READY = 1;
  localparam int STATUS_ISOLATED = 2;
  localparam int STATUS_UPSET = 3;
  localparam int STATUS_SNAP_UPSET = 4;
  localparam int STATUS_GEOM_ERROR = 5;
  localparam int STATUS_BUSY = 6;

  // sizes
  localparam int CHANNELS = 4;
  localparam int LINE_OUTPUTS = 512;
  localparam int TILE_OUTPUTS = 8 * LINE_OUTPUTS;
  localparam int TILE_SAMPLES = 1024;
  localparam int MAX_TAKES = 4;
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_OUTPUTS = 65536;
  localparam int MAX_LINES = MAX_OUTPUTS / LINE_OUTPUTS;
  localparam int MAX_SETUP = 1024;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam longint SOLVE_ALLOWANCE = 200;

  typedef enum int {APB_OKAY, APB_ERROR, APB_ABORTED} apb_result_t;

  // run options
  string test_name = "workload";
  string case_name = "";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  longint max_cycles = 400000;

  // clocks
  real clk_period_ns = 8.695;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start pclk 3.3 ns late so that its edges drift against clk
  initial begin
    #3.3;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ports
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [3:0]  in_valid = '0;
  logic [31:0] in_data [CHANNELS] = '{default: '0};
  wire  [3:0]  in_ready;
  wire         out_valid;
  wire  [47:0] out_data;
  logic        out_ready = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        pwr_iso_req = 1'b1;
  wire         pwr_iso_ack;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  azc_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .in0_valid   (in_valid[0]),
    .in0_data    (in_data[0]),
    .in0_ready   (in_ready[0]),
    .in1_valid   (in_valid[1]),
    .in1_data    (in_data[1]),
    .in1_ready   (in_ready[1]),
    .in2_valid   (in_valid[2]),
    .in2_data    (in_data[2]),
    .in2_ready   (in_ready[2]),
    .in3_valid   (in_valid[3]),
    .in3_data    (in_data[3]),
    .in3_ready   (in_ready[3]),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .pwr_iso_req (pwr_iso_req),
    .pwr_iso_ack (pwr_iso_ack),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // error accounting
  int errors = 0;

  task automatic finish_run();
    $display("run ends at clk cycle %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;

    // Suspend the caller, since the simulation ends only with the time step
    #1.0;
  endtask

  task automatic count_error();
    errors++;
    if (errors >= 25) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic fail(input string message);
    $display("ERROR [%t, clk cycle %0d] %s", $realtime, cycle, message);
    count_error();
  endtask

  // Stop at once where nothing further can be judged
  task automatic fail_stop(input string message);
    fail(message);
    finish_run();
  endtask

  // watchdog
  initial begin
    wait (cycle >= max_cycles);
    fail_stop($sformatf("watchdog: %0d clk cycles elapsed", max_cycles));
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Case vectors

  logic [32:0] load_samples [MAX_SAMPLES];
  logic [48:0] load_outputs [MAX_OUTPUTS];
  logic [44:0] setup_words [MAX_SETUP];
  logic [32:0] info_words [64];
  logic [31:0] samples [MAX_TAKES][CHANNELS][MAX_SAMPLES];
  logic [47:0] expected [MAX_TAKES][MAX_OUTPUTS];
  int          sample_count [MAX_TAKES][CHANNELS];
  int          output_count [MAX_TAKES];
  int          take_count = 0;
  int          setup_count = 0;
  logic [31:0] table_shadow [256];
  bit          table_known [256];

  task automatic load_case(input string name);
    string folder;
    int info_takes;
    folder = {case_root, "/", name};
    $display("loading case %s", folder);

    // read the summary
    foreach (info_words[i]) info_words[i] = {1'b1, 32'h0};
    $readmemh({folder, "/info.hex"}, info_words);
    if (info_words[0][32]) fail_stop({folder, "/info.hex is empty"});
    info_takes = int'(info_words[0][31:0]);
    if (info_takes < 1 || info_takes > MAX_TAKES) fail_stop($sformatf("case %s has %0d takes", name, info_takes));
    take_count = info_takes;

    // read the APB writes up to the end marker
    foreach (setup_words[i]) setup_words[i] = {1'b1, 44'h0};
    $readmemh({folder, "/setup.hex"}, setup_words);
    setup_count = -1;
    for (int i = 0; i < MAX_SETUP; i++) begin
      if (setup_words[i][44]) break;
      if (setup_words[i][43:0] == 44'hfffffffffff) begin
        setup_count = i;
        break;
      end
    end
    if (setup_count < 0) fail_stop({folder, "/setup.hex has no end marker"});

    // read each take
    for (int k = 0; k < take_count; k++) begin
      int longest;
      longest = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        int count;
        foreach (load_samples[i]) load_samples[i] = {1'b1, 32'h0};
        $readmemh($sformatf("%s/take%0d_in%0d.hex", folder, k, c), load_samples);
        count = 0;
        while (count < MAX_SAMPLES && !load_samples[count][32]) begin
          samples[k][c][count] = load_samples[count][31:0];
          count++;
        end
        sample_count[k][c] = count;
        if (count > longest) longest = count;
      end
      foreach (load_outputs[i]) load_outputs[i] = {1'b1, 48'h0};
      $readmemh($sformatf("%s/take%0d_out.hex", folder, k), load_outputs);
      output_count[k] = 0;
      while (output_count[k] < MAX_OUTPUTS && !load_outputs[output_count[k]][48]) begin
        expected[k][output_count[k]] = load_outputs[output_count[k]][47:0];
        output_count[k]++;
      end

      // compare with the summary
      if (longest != int'(info_words[1 + 2 * k][31:0]))
        fail_stop($sformatf("take %0d: longest channel has %0d samples, info.hex says %0d", k, longest,
                            info_words[1 + 2 * k][31:0]));
      if (output_count[k] != int'(info_words[2 + 2 * k][31:0]))
        fail_stop($sformatf("take %0d: %0d outputs, info.hex says %0d", k, output_count[k],
                            info_words[2 + 2 * k][31:0]));
      $display("  take %0d: %0d %0d %0d %0d samples, %0d outputs (%0d lines)", k, sample_count[k][0],
               sample_count[k][1], sample_count[k][2], sample_count[k][3], output_count[k],
               output_count[k] / LINE_OUTPUTS);
    end
    $display("  %0d setup writes", setup_count);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Channel sources
  //
  // Every process below drives at the falling edge of its clock and reads the outputs that the rising edge
  // before it produced, so a handshake decided here completes at the next rising edge.

  bit          source_on = 1'b0;
  int          source_take = 0;
  int          source_index [CHANNELS] = '{default: 0};
  int          source_limit [CHANNELS] = '{default: 0};
  bit          source_fire [CHANNELS] = '{default: 1'b0};
  int          source_pause_percent = 0;

  always @(negedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      // count the transfer at the edge just past
      if (source_fire[c]) begin
        source_index[c]++;
        in_valid[c] = 1'b0;
      end

      // hold an offered sample, else offer the next one unless pausing
      if (!source_on || source_index[c] >= source_limit[c]) begin
        in_valid[c] = 1'b0;
      end else if (!in_valid[c]) begin
        in_valid[c] = ($urandom_range(99) >= source_pause_percent);
      end
      if (source_on && source_index[c] < source_limit[c]) in_data[c] = samples[source_take][c][source_index[c]];
      source_fire[c] = in_valid[c] && in_ready[c];
    end
  end

  function automatic bit sources_done();
    for (int c = 0; c < CHANNELS; c++) begin
      if (source_index[c] < source_limit[c]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Output sink

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STALLS = 2;

  bit          sink_armed = 1'b0;
  int          sink_take = 0;
  int          sink_index = 0;
  int          sink_count = 0;
  int          sink_mode = SINK_READY;
  int          sink_stall_percent = 0;
  int          sink_stall_left = 0;
  int          sink_long_stalls = 0;
  int          mismatches = 0;
  int          extra_outputs = 0;
  int          edge_outputs = 0;
  longint      line_start [MAX_LINES];
  bit          held_valid = 1'b0;
  logic [47:0] held_data = '0;
  bit          clk_reset_seen = 1'b0;

  always @(negedge rst_n) clk_reset_seen = 1'b1;

  task automatic accept_output(input logic [47:0] data);
    int line;
    int n;
    line = sink_index / LINE_OUTPUTS;
    n = sink_index % LINE_OUTPUTS;
    if (sink_index >= sink_count) begin
      extra_outputs++;
      fail($sformatf("extra output %012h after output %0d of take %0d", data, sink_count, sink_take));
      return;
    end
    if (data !== expected[sink_take][sink_index]) begin
      mismatches++;
      if (mismatches <= 10)
        $display("MISMATCH [clk cycle %0d] take %0d index %0d line %0d n %0d expected %012h got %012h", cycle,
                 sink_take, sink_index, line, n, expected[sink_take][sink_index], data);
      count_error();
    end
    if (n < 4 || n >= LINE_OUTPUTS - 8) edge_outputs++;
    if (n == 0) line_start[line] = cycle;

    // Start one long stall in the middle of every line
    if (sink_mode == SINK_STALLS && n == 60 + (line * 97) % 380) begin
      sink_stall_left = $urandom_range(300, 50);
      sink_long_stalls++;
    end
    if (n == LINE_OUTPUTS - 1)
      $display("take %0d line %0d complete at clk cycle %0d", sink_take, line, cycle);
    sink_index++;
  endtask

  always @(negedge clk) begin
    logic ready;
    if (!sink_armed) begin
      out_ready = 1'b0;
      held_valid = 1'b0;
    end else begin
      // check that an offered output waits unchanged
      if (held_valid && rst_n && !clk_reset_seen) begin
        if (!out_valid) fail("out_valid fell before out_ready was high");
        else if (out_data !== held_data) fail("out_data changed while out_valid waited for out_ready");
      end
      clk_reset_seen = 1'b0;

      // choose out_ready for the next edge
      ready = 1'b1;
      if (sink_mode != SINK_READY) begin
        if (sink_stall_left > 0) begin
          ready = 1'b0;
          sink_stall_left--;
        end else begin
          ready = ($urandom_range(99) >= sink_stall_percent);
        end
      end
      out_ready = ready;
      if (out_valid && ready) accept_output(out_data);
      held_valid = out_valid && !ready;
      held_data = out_data;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Port checks during reset and isolation

  bit monitors_on = 1'b0;
  int request_cycles = 0;
  bit out_data_cleared = 1'b0;

  always @(negedge rst_n) out_data_cleared = 1'b1;

  always @(posedge clk) request_cycles <= pwr_iso_req ? ((request_cycles < 1000) ? request_cycles + 1 : 1000) : 0;

  // Check a little after the edge, so that a reset asserted in the same time step has acted
  always @(negedge clk) begin
    #0.1;
    if (monitors_on) begin
      if (!rst_n && in_ready != 4'b0000) fail($sformatf("inC_ready %b while rst_n is low", in_ready));
      if (!rst_n && out_valid) fail("out_valid high while rst_n is low");
      if (request_cycles >= 8 && in_ready != 4'b0000)
        fail($sformatf("inC_ready %b while a power-down request is pending", in_ready));
      if (request_cycles >= 8 && pwr_iso_ack && out_valid) fail("out_valid high while the array is isolated");
      if (!scan_en && scan_out !== 12'd0) fail($sformatf("scan_out %h while scan_en is low", scan_out));

      // check out_data from rst_n to the next output
      if (rst_n && out_valid) out_data_cleared = 1'b0;
      if (!rst_n && out_data !== 48'd0) fail($sformatf("out_data %h while rst_n is low", out_data));
      if (rst_n && out_data_cleared && out_data !== 48'd0)
        fail($sformatf("out_data %h after rst_n before the next output", out_data));
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // APB master

  // Time of the falling pclk edge at which the bus was last left idle
  realtime apb_idle_time = -1.0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output apb_result_t result, output int waits,
                              input int limit = 200);
    // setup phase
    if ($realtime != apb_idle_time) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : $urandom;

    // access phase until pready
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    read_data = '0;
    result = APB_OKAY;
    forever begin
      // A master in reset drops its transfer
      if (!presetn) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_idle_time = $realtime;
        result = APB_ABORTED;
        return;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        result = apb_pslverr ? APB_ERROR : APB_OKAY;
        break;
      end
      if (waits >= limit) fail_stop($sformatf("APB access to %03h never completed (%0d wait cycles)", address, waits));
      @(negedge pclk);
      waits++;
    end

    // Leave the bus idle after the completing edge
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_idle_time = $realtime;
  endtask

  function automatic string expectation_text(input bit expect_error);
    return expect_error ? "PSLVERR" : "OKAY";
  endfunction

  function automatic string result_text(input apb_result_t result);
    case (result)
      APB_OKAY: return "OKAY";
      APB_ERROR: return "PSLVERR";
      default: return "aborted";
    endcase
  endfunction

  // Registers and refusals answer in the first access cycle, accepted TABLE accesses in about six
  task automatic check_wait_states(input logic [11:0] address, input apb_result_t result, input int waits);
    if ((address < REG_TABLE || result == APB_ERROR) && waits != 0)
      fail($sformatf("access to %03h answered %s after %0d wait cycles, expected none", address,
                     result_text(result), waits));
    if (waits > 12) fail($sformatf("TABLE access to %03h took %0d wait cycles", address, waits));
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    apb_result_t result;
    int waits;
    apb_transfer(1'b1, address, data, unused, result, waits);
    if (result != (expect_error ? APB_ERROR : APB_OKAY))
      fail($sformatf("write %08h to %03h: %s, expected %s", data, address, result_text(result),
                     expectation_text(expect_error)));
    check_wait_states(address, result, waits);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    apb_result_t result;
    int waits;
    apb_transfer(1'b0, address, '0, data, result, waits);
    if (result != (expect_error ? APB_ERROR : APB_OKAY))
      fail($sformatf("read of %03h: %s, expected %s", address, result_text(result),
                     expectation_text(expect_error)));
    check_wait_states(address, result, waits);
  endtask

  // Read a register twice, three pclk cycles apart, so that a bit that toggles in every cycle cannot hide
  // behind the two-cycle rhythm of back-to-back transfers
  task automatic read_reg_stable(input logic [11:0] address, output logic [31:0] data);
    logic [31:0] again;
    read_reg(address, data);
    apb_idle_time = -1.0;
    read_reg(address, again);
    if (again !== data) fail($sformatf("register %03h reads %08h and then %08h", address, data, again));
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_reg_stable(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_reg(REG_STATUS, status);
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int polls,
                             input string what);
    logic [31:0] status;
    for (int i = 0; i < polls; i++) begin
      read_status(status);
      if ((status & mask) == (value & mask)) return;
    end
    fail_stop($sformatf("STATUS %08h after %0d reads, waiting for %s", status, polls, what));
  endtask

  task automatic table_write(input int word, input logic [31:0] value, input bit expect_error = 1'b0);
    write_reg(REG_TABLE + 12'(4 * word), value, expect_error);
    if (!expect_error) begin
      table_shadow[word] = value;
      table_known[word] = 1'b1;
    end
  endtask

  task automatic table_check(input int word);
    logic [31:0] data;
    read_reg(REG_TABLE + 12'(4 * word), data);
    if (table_known[word] && data !== table_shadow[word])
      fail($sformatf("TABLE word %0d reads %08h, expected %08h", word, data, table_shadow[word]));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Sequences shared by the tests

  real clk_reset_min_ns;
  real apb_reset_min_ns;

  task automatic reset_all();
    // Assert with an edge so that asynchronous resets act on a random start state
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (20) @(negedge clk);
    monitors_on = 1'b1;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    sink_armed = 1'b1;
    repeat (4) @(negedge pclk);
    $display("reset released at clk cycle %0d", cycle);
  endtask

  task automatic apply_setup();
    for (int i = 0; i < setup_count; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = setup_words[i][43:32];
      data = setup_words[i][31:0];
      if (address >= REG_TABLE) table_write(int'(address[9:2]), data);
      else write_reg(address, data);
    end
  endtask

  task automatic start_engine();
    logic [31:0] status;
    write_reg(REG_CTRL, 32'h1);

    // Allow a line time, since START waits for the solver to finish a line that a STOP discarded
    wait_status(32'h1 << STATUS_BUSY, 0, 1000, "the START handshake");
    wait_status((32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_GEOM_ERROR), 32'h1 << STATUS_RUNNING, 20,
                "RUNNING after START");
    read_status(status);
    if (status[STATUS_SNAP_UPSET]) fail("STATUS.SNAP_UPSET is 1 after START without a snapshot upset");
    $display("engine started at clk cycle %0d", cycle);
  endtask

  task automatic stop_engine();
    write_reg(REG_CTRL, 32'h2);
    wait_status((32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_BUSY), 0, 6000, "RUNNING low after STOP");
    $display("engine stopped at clk cycle %0d", cycle);
  endtask

  task automatic wait_ack(input bit level, input int limit);
    for (int i = 0; i < limit; i++) begin
      if (pwr_iso_ack == level) return;
      @(negedge pclk);
    end
    fail_stop($sformatf("pwr_iso_ack not %0d after %0d pclk cycles", level, limit));
  endtask

  // Wait for the acknowledge of a power-down while the drain makes progress
  task automatic wait_drain(input int patience = 12000);
    int last_index;
    longint last_cycle;
    last_index = sink_index;
    last_cycle = cycle;
    while (!pwr_iso_ack) begin
      @(negedge clk);
      if (sink_index != last_index) begin
        last_index = sink_index;
        last_cycle = cycle;
      end else if (cycle - last_cycle > longint'(patience)) begin
        fail_stop($sformatf("pwr_iso_ack low and no output for %0d clk cycles, %0d of %0d outputs of take %0d out",
                            patience, sink_index, sink_count, sink_take));
      end
    end
  endtask

  task automatic power_up();
    @(negedge pclk);
    pwr_iso_req = 1'b0;
    wait_ack(1'b0, 400);
    $display("array powered up at clk cycle %0d", cycle);
  endtask

  task automatic begin_take(input int take);
    sink_take = take;
    sink_index = 0;
    sink_count = output_count[take];
    source_take = take;
    for (int c = 0; c < CHANNELS; c++) begin
      source_index[c] = 0;
      source_limit[c] = sample_count[take][c];
      source_fire[c] = 1'b0;
    end
    source_on = 1'b1;
    $display("take %0d begins at clk cycle %0d", take, cycle);
  endtask

  // Drop every offered sample and expect no further output
  task automatic stop_traffic();
    source_on = 1'b0;
    sink_count = sink_index;
  endtask

  // Wait for the sink to reach an output count, failing when no output arrives for a while
  task automatic wait_outputs(input int count, input int patience = 12000);
    int last_index;
    longint last_cycle;
    if (count > sink_count) count = sink_count;
    last_index = sink_index;
    last_cycle = cycle;
    while (sink_index < count) begin
      @(negedge clk);
      if (sink_index != last_index) begin
        last_index = sink_index;
        last_cycle = cycle;
      end else if (cycle - last_cycle > longint'(patience)) begin
        fail_stop($sformatf("no output for %0d clk cycles, %0d of %0d outputs of take %0d received", patience,
                            sink_index, sink_count, sink_take));
      end
    end
  endtask

  // Wait for every channel to deliver its samples while samples or outputs keep moving
  task automatic wait_sources(input int patience = 12000);
    int last_progress;
    int progress;
    longint last_cycle;
    last_progress = -1;
    last_cycle = cycle;
    while (!sources_done()) begin
      @(negedge clk);
      progress = sink_index + source_index[0] + source_index[1] + source_index[2] + source_index[3];
      if (progress != last_progress) begin
        last_progress = progress;
        last_cycle = cycle;
      end else if (cycle - last_cycle > longint'(patience)) begin
        fail_stop($sformatf("channels stuck at %0d %0d %0d %0d of %0d %0d %0d %0d samples for %0d clk cycles",
                            source_index[0], source_index[1], source_index[2], source_index[3], source_limit[0],
                            source_limit[1], source_limit[2], source_limit[3], patience));
      end
    end
  endtask

  // Hold out_ready high and require silence on the output
  task automatic check_quiet(input int cycles);
    int mode;
    mode = sink_mode;
    sink_mode = SINK_READY;
    sink_stall_left = 0;
    repeat (cycles) @(negedge clk);
    sink_mode = mode;
    if (extra_outputs == 0) $display("no extra output in %0d clk cycles", cycles);
  endtask

  task automatic run_take(input int take);
    begin_take(take);
    wait_outputs(output_count[take]);
    wait_sources();
    $display("take %0d: %0d outputs checked, %0d mismatches", take, sink_index, mismatches);
  endtask

  // Pulse a reset for a given time from now
  task automatic pulse_clk_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Streaming tests: workload, stalls, tiles, uneven, p1, p4, overflow

  task automatic print_line_figures();
    longint most;
    int lines;
    logic [31:0] data;
    lines = output_count[0] / LINE_OUTPUTS;
    most = 0;
    for (int line = 1; line < lines; line++) begin
      if (line_start[line] - line_start[line - 1] > most) most = line_start[line] - line_start[line - 1];
    end
    if (lines < 2) fail("the workload has fewer than two lines, so no line time is measured");
    $display("FIGURE line_cycles %0d", most);
    read_reg_stable(REG_SOLVER_CYCLES, data);
    if (data[10:0] == 0) fail("SOLVER_CYCLES reads 0 after a take");
    if (data[31:11] != 0) fail($sformatf("SOLVER_CYCLES reads %08h, bits 31:11 must be 0", data));
    $display("FIGURE solver_cycles %0d", data[10:0]);
  endtask

  // Change the configuration and send START while the engine runs, then restore the setup values
  task automatic disturb_configuration();
    logic [31:0] status;
    $display("configuration writes and START while running, at output %0d", sink_index);
    write_reg(REG_LOADING, 32'h3ffff);
    write_reg(REG_DELAY0, 32'h1234);
    write_reg(REG_PULSE_LEN, 32'h0040);
    write_reg(REG_BLOCK_TILES, 32'h0007);
    write_reg(REG_PERIOD, 32'h1);
    check_reg(REG_LOADING, 32'h3ffff);
    write_reg(REG_CTRL, 32'h1);
    wait_status(32'h1 << STATUS_BUSY, 0, 100, "the end of an ignored START");
    read_status(status);
    if (!status[STATUS_RUNNING]) fail("RUNNING fell after a START while running");
    for (int i = 0; i < setup_count; i++) begin
      if (setup_words[i][43:32] < REG_TABLE) write_reg(setup_words[i][43:32], setup_words[i][31:0]);
    end
  endtask

  task automatic test_stream();
    logic [31:0] id;
    load_case(case_name);
    read_reg(REG_ID, id);
    $display("FIGURE lanes %0d", id[3:0]);
    apply_setup();
    for (int k = 0; k < take_count; k++) begin
      if (k == 0) begin
        start_engine();
        power_up();

        // Stop and start again while the first table is still being solved
        if (test_name == "tiles") begin
          $display("STOP and START while the first table is solved");
          stop_engine();
          start_engine();
        end
      end else begin
        stop_engine();
        start_engine();
      end
      if (test_name == "stalls" && k == 0) begin
        begin_take(k);
        wait_outputs(1500);
        disturb_configuration();
        wait_outputs(output_count[k]);
        wait_sources();
        $display("take %0d: %0d outputs checked, %0d long stalls", k, sink_index, sink_long_stalls);
      end else begin
        run_take(k);
      end
      if (test_name == "workload" && k == 0) begin
        $display("FIGURE busy_start_ns %0d", longint'(real'(line_start[0]) * clk_period_ns));
        $display("FIGURE busy_end_ns %0d", longint'($realtime));
        print_line_figures();
      end
    end
    $display("%0d edge outputs (n = 0 to 3 and 504 to 511) checked", edge_outputs);
    check_quiet(1500);

    // Follow the nearly coincident channels with widely spaced ones, in a new take after STOP
    if (test_name == "overflow") begin
      load_case("wide");
      stop_engine();
      apply_setup();
      start_engine();
      run_take(0);

      // Make every pulse blind with a pulse length above half the stagger period, whose low bits alone would
      // give short gaps, and load the diagonal to its largest value. Every weight and output is then zero.
      $display("every pulse blind, LOADING at its largest");
      stop_engine();
      write_reg(REG_PULSE_LEN, 32'h0804);
      write_reg(REG_LOADING, 32'h3ffff);
      for (int i = 0; i < output_count[0]; i++) expected[0][i] = '0;
      start_engine();
      run_take(0);
      check_quiet(1500);
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Power tests: power, power_partial

  // Raise the request in mid-line and withdraw it while the drain still has lines to finish
  task automatic withdraw_request(input int pclk_cycles);
    $display("power-down request for %0d pclk cycles at output %0d, then withdrawn", pclk_cycles, sink_index);
    @(negedge pclk);
    pwr_iso_req = 1'b1;
    repeat (pclk_cycles) begin
      @(negedge pclk);
      if (pwr_iso_ack) fail("pwr_iso_ack rose while a full tile was still being output");
    end
    pwr_iso_req = 1'b0;
    repeat (10) begin
      @(negedge pclk);
      if (pwr_iso_ack) fail("pwr_iso_ack rose after the request was withdrawn");
    end
  endtask

  // Lower the request of an isolated array and raise it again before the wake-up ends
  task automatic request_during_wake();
    $display("power-down request raised again during the wake-up");
    @(negedge pclk);
    pwr_iso_req = 1'b0;
    repeat (3) @(negedge pclk);
    pwr_iso_req = 1'b1;
    repeat (100) begin
      @(negedge pclk);
      if (!pwr_iso_ack) fail("pwr_iso_ack fell although the request returned before the wake-up ended");
      if (out_valid) fail("out_valid high while the array stays isolated");
    end
  endtask

  // Fill one tile with the engine stopped, then START and request the power-down at once. The drain must
  // wait for the first table and then output the whole tile.
  task automatic drain_waiting_tile();
    logic [31:0] status;
    logic [31:0] id;
    logic [31:0] data;
    longint start_cycle;
    longint first_wait;
    int lanes;
    $display("power-down requested with a full tile waiting for its first table");
    stop_engine();
    power_up();
    source_pause_percent = 0;
    sink_mode = SINK_READY;
    begin_take(0);
    foreach (source_limit[c]) source_limit[c] = TILE_SAMPLES;
    sink_count = TILE_OUTPUTS;
    wait_sources();
    start_cycle = cycle;
    start_engine();
    @(negedge pclk);
    pwr_iso_req = 1'b1;
    if (sink_index != 0) fail("an output came before the power-down request, so the waiting tile is not tested");
    wait_drain();
    $display("pwr_iso_ack high at clk cycle %0d with %0d outputs", cycle, sink_index);
    if (sink_index != sink_count)
      fail($sformatf("pwr_iso_ack rose with %0d of the waiting tile's %0d outputs out", sink_index, sink_count));
    read_status(status);
    if (!status[STATUS_RUNNING]) fail("the engine stopped during the power-down");

    // The first line waited for its table, so its solve fills the time from START to the first output, less
    // the handshake, the table read and the pipeline
    read_reg(REG_ID, id);
    lanes = (id[3:0] == 2) ? 2 : 1;
    read_reg_stable(REG_SOLVER_CYCLES, data);
    first_wait = line_start[0] - start_cycle;
    $display("first output %0d clk cycles after START, SOLVER_CYCLES %0d", first_wait, data);
    if (data > 32'(2048 / lanes))
      fail($sformatf("SOLVER_CYCLES reads %0d, longer than the line time of %0d cycles", data, 2048 / lanes));
    if (longint'(data) < first_wait - SOLVE_ALLOWANCE)
      fail($sformatf("SOLVER_CYCLES reads %0d, but the first table took at least %0d cycles", data,
                     first_wait - SOLVE_ALLOWANCE));
  endtask

  task automatic test_power();
    logic [31:0] status;
    load_case(case_name);
    apply_setup();
    start_engine();
    power_up();
    begin_take(0);
    for (int k = 0; k < take_count; k++) begin
      // A withdrawn request loses nothing
      if (k == 0) begin
        wait_outputs(1200);
        withdraw_request(40);
      end

      // request power-down once every channel has delivered its take
      wait_sources();
      @(negedge pclk);
      pwr_iso_req = 1'b1;
      $display("power-down requested at clk cycle %0d, %0d of %0d outputs of take %0d out", cycle, sink_index,
               sink_count, k);
      if (sink_index >= sink_count)
        fail("the power-down request came with no tile unread, so the drain is not tested");

      // Stall the output early in the drain so that the acknowledge must wait for the buffer
      if (test_name == "power_partial") sink_stall_left = 400;

      // Offer the next take's first sample only once the request has blocked the inputs
      wait (request_cycles >= 10);
      if (k + 1 < take_count) begin
        source_take = k + 1;
        for (int c = 0; c < CHANNELS; c++) begin
          source_index[c] = 0;
          source_limit[c] = sample_count[k + 1][c];
          source_fire[c] = 1'b0;
        end
      end

      // all outputs before the acknowledge
      wait_drain();
      $display("pwr_iso_ack high at clk cycle %0d", cycle);
      if (sink_index != sink_count)
        fail($sformatf("pwr_iso_ack rose with %0d of %0d outputs of take %0d out", sink_index, sink_count, k));
      read_status(status);
      if (!status[STATUS_ISOLATED]) fail("STATUS.ISOLATED is 0 while pwr_iso_ack is high");
      if (!status[STATUS_RUNNING]) fail("the engine stopped during the power-down");

      // Stay isolated for a while with the next sample offered
      repeat (60) @(negedge pclk);
      if (k + 1 < take_count) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (source_index[c] != 0) fail($sformatf("channel %0d took a sample while isolated", c));
        end
        sink_take = k + 1;
        sink_index = 0;
        sink_count = output_count[k + 1];
        request_during_wake();
        $display("take %0d begins at power-up", k + 1);
        power_up();
        wait_outputs(LINE_OUTPUTS);
        $display("first line after power-up correct: %0d mismatches so far", mismatches);
      end
    end
    check_quiet(300);
    if (test_name == "power_partial") drain_waiting_tile();
    power_up();
    check_quiet(1200);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Reset tests

  // Offer an access while presetn is low and require that it is not completed
  task automatic probe_apb_in_reset(input int cycles);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = REG_ID;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (cycles) begin
      if (!presetn && apb_pready) fail("apb_pready high while presetn is low");
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_idle_time = $realtime;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] status;
    apb_result_t result;
    int waits;
    realtime asserted;
    logic [31:0] marker;

    load_case(case_name);
    apply_setup();
    marker = 32'h5a00_0000 | 32'($urandom_range(32'hffffff));
    table_write(12, marker);
    start_engine();
    power_up();
    source_pause_percent = 5;
    sink_mode = SINK_RANDOM;
    sink_stall_percent = 5;
    begin_take(0);

    // presetn alone in mid-traffic
    wait_outputs(700);
    $display("presetn alone at output %0d", sink_index);
    @(negedge pclk);
    #7.0;
    presetn = 1'b0;
    probe_apb_in_reset(5);
    @(negedge pclk);
    presetn = 1'b1;
    apb_idle_time = $realtime;

    // TABLE access in the first pclk cycle after presetn
    apb_transfer(1'b0, REG_TABLE + 12'd48, '0, data, result, waits, 20);
    $display("TABLE read in the first pclk cycle after presetn: %s after %0d wait cycles", result_text(result), waits);
    if (result != APB_ERROR) fail("TABLE access right after presetn, while running, was not refused");
    read_status(status);
    if (!status[STATUS_RUNNING]) fail("STATUS.RUNNING reads 0 after presetn while the engine runs");

    // register file back at its reset values
    check_reg(REG_PERIOD, 32'h4);
    check_reg(REG_LOADING, 32'h800);
    check_reg(REG_BLOCK_TILES, 32'h1);
    check_reg(REG_UPSET_COUNT, 32'h0);
    read_reg(REG_TABLE + 12'd48, data, 1'b1);
    wait_outputs(2600);

    // rst_n alone in mid-traffic
    $display("rst_n alone at output %0d", sink_index);
    @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    asserted = $realtime;
    sink_count = sink_index;
    repeat (5) @(negedge pclk);
    read_status(status);
    $display("STATUS %08h during rst_n", status);
    if (status[STATUS_CLK_READY]) fail("STATUS.CLK_READY is 1 during rst_n");
    if (status[STATUS_RUNNING]) fail("STATUS.RUNNING is 1 during rst_n");
    if (!status[STATUS_ISOLATED] || !pwr_iso_ack) fail("the array is not isolated during rst_n");
    read_reg(REG_TABLE + 12'd48, data, 1'b1);
    write_reg(REG_TABLE + 12'd52, 32'hdead_beef, 1'b1);
    write_reg(REG_LOADING, 32'h1357);
    check_reg(REG_LOADING, 32'h1357);

    // Release at a falling pclk edge and access TABLE in the first cycle after it
    while ($realtime - asserted < 30.0 * clk_period_ns) @(negedge clk);
    @(negedge pclk);
    rst_n = 1'b1;
    source_on = 1'b0;
    apb_idle_time = $realtime;
    apb_transfer(1'b0, REG_TABLE + 12'd48, '0, data, result, waits, 20);
    $display("TABLE read in the first pclk cycle after rst_n: %s after %0d wait cycles", result_text(result), waits);
    if (result == APB_OKAY && data !== marker) fail($sformatf("TABLE word 12 reads %08h, expected %08h", data, marker));

    // recover: the controller wakes the array because the request is low
    wait_status(32'h1 << STATUS_CLK_READY, 32'h1 << STATUS_CLK_READY, 50, "CLK_READY after rst_n");
    wait_ack(1'b0, 400);
    read_status(status);
    if (status[STATUS_RUNNING]) fail("the engine runs after rst_n");
    check_reg(REG_LOADING, 32'h1357);
    table_check(12);
    apply_setup();
    start_engine();
    power_up();
    // Stop in the first tile: that tile completes and nothing follows
    $display("take 0 again after the resets, with STOP in tile 0");
    source_pause_percent = 0;
    sink_mode = SINK_READY;
    begin_take(0);
    wait_outputs(1000);
    write_reg(REG_CTRL, 32'h2);
    sink_count = TILE_OUTPUTS;
    wait_status((32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_BUSY), 0, 6000, "RUNNING low after STOP");
    $display("RUNNING low after STOP with %0d outputs out", sink_index);
    if (sink_index < TILE_OUTPUTS - 32)
      fail($sformatf("RUNNING fell with %0d of the tile's %0d outputs out", sink_index, TILE_OUTPUTS));
    wait_outputs(TILE_OUTPUTS);
    check_quiet(1500);
  endtask

  // Check the block after a reset: a TABLE write and read-back, then the first outputs of take 0
  task automatic recover(input int outputs);
    int word;
    logic [31:0] value;
    wait_status((32'h1 << STATUS_CLK_READY) | (32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_BUSY),
                32'h1 << STATUS_CLK_READY, 60, "an idle clk domain after reset");
    word = $urandom_range(255, 12);
    value = $urandom;
    table_write(word, value);
    table_check(word);
    apply_setup();
    start_engine();
    power_up();
    begin_take(0);
    wait_outputs(outputs);
  endtask

  // Leave the first pclk cycles after presetn to the resets test, which owns that case
  task automatic settle_apb_reset();
    repeat (3) @(negedge pclk);
  endtask

  // Abort the take with a minimum rst_n at a random point of the clk cycle
  task automatic abort_with_clk_reset();
    #($urandom_range(8000) / 1000.0);
    stop_traffic();
    pulse_clk_reset(clk_reset_min_ns);
  endtask

  typedef struct {
    int word;
    bit write;
    logic [31:0] value;
    logic [31:0] old_value;
    bit old_known;
    logic [31:0] data;
    apb_result_t result;
    int waits;
    realtime start_time;
    realtime done_time;
  } table_access_t;

  // Pick a word that no other access of the group uses, and give it a known value
  task automatic prepare_access(inout table_access_t accesses [2], input int index, input bit write);
    int word;
    do word = $urandom_range(255, 12);
    while (index > 0 && word == accesses[0].word);
    accesses[index].word = word;
    accesses[index].write = write;
    accesses[index].value = $urandom;
    if (!table_known[word]) table_write(word, ~accesses[index].value);
    accesses[index].old_value = table_shadow[word];
    accesses[index].old_known = table_known[word];
  endtask

  function automatic string reset_name(input int kind);
    return kind == 0 ? "rst_n" : kind == 1 ? "presetn" : "both";
  endfunction

  task automatic pulse_resets(input int kind);
    if (kind == 0) pulse_clk_reset(clk_reset_min_ns);
    else if (kind == 1) pulse_apb_reset(apb_reset_min_ns);
    else begin
      fork
        pulse_clk_reset(clk_reset_min_ns);
        pulse_apb_reset(apb_reset_min_ns);
      join
    end
  endtask

  // Access one TABLE word, or two back to back, while a reset lands at a given offset from the start
  task automatic reset_during_access(input int kind, input real offset_ns, input int point, input int count = 1);
    table_access_t accesses [2];
    realtime reset_time;

    for (int i = 0; i < count; i++) prepare_access(accesses, i, (point + i) % 2 == 0);

    // The access starts one pclk cycle after the offset is counted
    @(negedge pclk);
    fork
      begin
        @(negedge pclk);
        apb_idle_time = $realtime;
        for (int i = 0; i < count; i++) begin
          accesses[i].start_time = $realtime;
          apb_transfer(accesses[i].write, REG_TABLE + 12'(4 * accesses[i].word), accesses[i].value,
                       accesses[i].data, accesses[i].result, accesses[i].waits, 40);
          accesses[i].done_time = $realtime;
        end
      end
      begin
        #(offset_ns);
        reset_time = $realtime;
        pulse_resets(kind);
      end
    join
    if (kind != 0) settle_apb_reset();

    // judge each outcome
    for (int i = 0; i < count; i++) begin
      int word;
      word = accesses[i].word;
      if (kind == 0 && accesses[i].result == APB_ABORTED) fail("access aborted without presetn");
      if (kind == 0 && accesses[i].result == APB_ERROR && accesses[i].waits > 0 &&
          accesses[i].done_time - reset_time > 8.0 * PCLK_PERIOD_NS)
        fail($sformatf("TABLE access answered %0.1f ns after rst_n, more than 3 pclk cycles after its synchronizer",
                       accesses[i].done_time - reset_time));
      if (kind == 0 && accesses[i].result == APB_OKAY && accesses[i].start_time < reset_time + clk_reset_min_ns &&
          accesses[i].done_time - reset_time > 8.0 * PCLK_PERIOD_NS)
        fail($sformatf("TABLE access pending during rst_n answered OKAY %0.1f ns after the reset began",
                       accesses[i].done_time - reset_time));
      if (accesses[i].result == APB_OKAY && accesses[i].write) begin
        table_shadow[word] = accesses[i].value;
        table_known[word] = 1'b1;
      end
      if (accesses[i].result == APB_OKAY && !accesses[i].write && accesses[i].old_known &&
          accesses[i].data !== accesses[i].old_value)
        fail($sformatf("TABLE word %0d reads %08h, expected %08h", word, accesses[i].data, accesses[i].old_value));
      if (accesses[i].result == APB_ERROR && !accesses[i].write && accesses[i].waits > 0 && accesses[i].data !== 0)
        fail($sformatf("TABLE read answered with PSLVERR returns %08h, not zero", accesses[i].data));
      if (accesses[i].write && (accesses[i].result == APB_ABORTED ||
                                (accesses[i].result == APB_ERROR && accesses[i].waits > 0)))
        table_known[word] = 1'b0;
      $display("  %s at %0.1f ns into a TABLE %s%s: %s after %0d wait cycles", reset_name(kind),
               offset_ns - PCLK_PERIOD_NS, accesses[i].write ? "write" : "read", i > 0 ? " behind another" : "",
               result_text(accesses[i].result), accesses[i].waits);
    end

    // An uncertain write leaves the old or the new value
    for (int i = 0; i < count; i++) begin
      int word;
      logic [31:0] data;
      word = accesses[i].word;
      if (accesses[i].write && !table_known[word]) begin
        wait_status((32'h1 << STATUS_CLK_READY) | (32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_BUSY),
                    32'h1 << STATUS_CLK_READY, 60, "an idle clk domain after reset");
        read_reg(REG_TABLE + 12'(4 * word), data);
        if (data !== accesses[i].value && !(accesses[i].old_known && data === accesses[i].old_value))
          fail($sformatf("TABLE word %0d reads %08h after an interrupted write of %08h over %08h", word, data,
                         accesses[i].value, accesses[i].old_value));
        table_shadow[word] = data;
        table_known[word] = 1'b1;
      end
    end
  endtask

  // Send START while a reset lands at a given offset from the start of the CTRL write. A clk-domain reset
  // leaves the engine stopped, and presetn alone leaves it either started or stopped.
  task automatic reset_during_start(input int kind, input real offset_ns);
    logic [31:0] unused;
    logic [31:0] status;
    apb_result_t result;
    int waits;

    @(negedge pclk);
    fork
      begin
        @(negedge pclk);
        apb_idle_time = $realtime;
        apb_transfer(1'b1, REG_CTRL, 32'h1, unused, result, waits, 20);
      end
      begin
        #(offset_ns);
        pulse_resets(kind);
      end
    join
    if (kind != 0) settle_apb_reset();
    if (kind == 0 && result == APB_ABORTED) fail("START write aborted without presetn");
    if (kind == 0 && waits != 0) fail($sformatf("START write took %0d wait cycles", waits));
    wait_status((32'h1 << STATUS_CLK_READY) | (32'h1 << STATUS_BUSY), 32'h1 << STATUS_CLK_READY, 60,
                "an idle handshake after reset");
    read_status(status);
    $display("  %s at %0.1f ns into a START: %s, RUNNING %0d", reset_name(kind), offset_ns - PCLK_PERIOD_NS,
             result_text(result), status[STATUS_RUNNING]);
    if (kind != 1 && status[STATUS_RUNNING]) fail($sformatf("the engine runs after a START cut by %s",
                                                             reset_name(kind)));
    if (status[STATUS_RUNNING]) stop_engine();
  endtask

  task automatic test_resets_min();
    logic [31:0] data;
    int points [7];
    real steps [3];

    load_case(case_name);
    clk_reset_min_ns = (8.0 * clk_period_ns > 3.0 * PCLK_PERIOD_NS) ? 8.0 * clk_period_ns : 3.0 * PCLK_PERIOD_NS;
    apb_reset_min_ns = 4.0 * PCLK_PERIOD_NS;
    $display("minimum resets: rst_n %0.3f ns, presetn %0.3f ns", clk_reset_min_ns, apb_reset_min_ns);

    // random traffic first
    apply_setup();
    start_engine();
    power_up();
    source_pause_percent = 10;
    sink_mode = SINK_RANDOM;
    sink_stall_percent = 15;
    begin_take(0);
    wait_outputs($urandom_range(1500, 50));

    // presetn alone: the stream goes on
    $display("presetn alone at output %0d", sink_index);
    #($urandom_range(20000) / 1000.0);
    pulse_apb_reset(apb_reset_min_ns);
    settle_apb_reset();
    read_reg(REG_TABLE + 12'd48, data, 1'b1);
    check_reg(REG_LOADING, 32'h800);
    wait_outputs(sink_index + 400);

    // rst_n alone
    $display("rst_n alone at output %0d", sink_index);
    abort_with_clk_reset();
    recover($urandom_range(64, 16));

    // both together
    wait_outputs(sink_index + $urandom_range(600));
    $display("rst_n and presetn together at output %0d", sink_index);
    stop_traffic();
    fork
      pulse_clk_reset(clk_reset_min_ns);
      begin
        #($urandom_range(10000) / 1000.0);
        pulse_apb_reset(apb_reset_min_ns);
      end
    join
    settle_apb_reset();
    recover($urandom_range(64, 16));

    // Sweep the reset over every clk cycle (rst_n) and pclk cycle (presetn, both) of one TABLE access
    points = '{20, 10, 10, 16, 40, 20, 20};
    steps = '{clk_period_ns + 0.37, PCLK_PERIOD_NS + 1.1, PCLK_PERIOD_NS + 1.1};
    void'($value$plusargs("sweep_clk=%d", points[0]));
    void'($value$plusargs("sweep_apb=%d", points[1]));
    void'($value$plusargs("sweep_both=%d", points[2]));
    void'($value$plusargs("sweep_pair=%d", points[3]));
    void'($value$plusargs("sweep_start_clk=%d", points[4]));
    void'($value$plusargs("sweep_start_apb=%d", points[5]));
    void'($value$plusargs("sweep_start_both=%d", points[6]));
    for (int kind = 0; kind < 3; kind++) begin
      $display("sweep of %s over %0d points", reset_name(kind), points[kind]);
      for (int point = 0; point < points[kind]; point++) begin
        abort_with_clk_reset();
        wait_status((32'h1 << STATUS_CLK_READY) | (32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_BUSY),
                    32'h1 << STATUS_CLK_READY, 60, "an idle clk domain after reset");
        reset_during_access(kind, real'(point) * steps[kind], point);
        recover(16);
      end
    end

    // Sweep rst_n over two back-to-back TABLE accesses, from the third pclk cycle of the first
    $display("sweep of rst_n over back-to-back TABLE accesses, %0d points", points[3]);
    for (int point = 0; point < points[3]; point++) begin
      abort_with_clk_reset();
      wait_status((32'h1 << STATUS_CLK_READY) | (32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_BUSY),
                  32'h1 << STATUS_CLK_READY, 60, "an idle clk domain after reset");
      reset_during_access(0, 3.0 * PCLK_PERIOD_NS + real'(point) * steps[0], point, 2);
    end
    recover(16);

    // Sweep each reset over the START handshake
    for (int kind = 0; kind < 3; kind++) begin
      $display("sweep of %s over a START, %0d points", reset_name(kind), points[4 + kind]);
      for (int point = 0; point < points[4 + kind]; point++) begin
        abort_with_clk_reset();
        wait_status((32'h1 << STATUS_CLK_READY) | (32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_BUSY),
                    32'h1 << STATUS_CLK_READY, 60, "an idle clk domain after reset");
        reset_during_start(kind, real'(point) * steps[kind]);
      end
    end
    recover(16);
    $display("%0d outputs checked after the last reset", sink_index);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Register test

  task automatic check_field(input logic [11:0] address, input logic [31:0] mask);
    logic [31:0] patterns [4];
    patterns = '{32'hffffffff, 32'h00000000, 32'ha5a5a5a5, 32'h5a5a5a5a};
    foreach (patterns[i]) begin
      write_reg(address, patterns[i]);
      check_reg(address, patterns[i] & mask);
    end
  endtask

  task automatic start_expect_geometry_error(input string what);
    logic [31:0] status;
    write_reg(REG_CTRL, 32'h1);
    wait_status(32'h1 << STATUS_BUSY, 0, 100, "the START handshake");
    repeat (4) @(negedge pclk);
    read_status(status);
    if (!status[STATUS_GEOM_ERROR]) fail({"GEOM_ERROR not set for ", what});
    if (status[STATUS_RUNNING]) fail({"engine runs with ", what});
  endtask

  task automatic test_registers();
    apb_result_t result;
    int waits;
    logic [31:0] data;
    logic [31:0] id;
    logic [31:0] status;
    logic [3:0] period;
    logic [11:0] unmapped [6];
    logic [11:0] unaligned [5];
    int words [8];

    // reset values
    $display("reset values");
    wait_status(32'h1 << STATUS_CLK_READY, 32'h1 << STATUS_CLK_READY, 20, "CLK_READY after reset");
    wait_ack(1'b1, 100);
    check_reg(REG_CTRL, 32'h0);
    check_reg(REG_STATUS, 32'h6);
    check_reg(REG_SOLVER_CYCLES, 32'h0);
    check_reg(REG_UPSET_COUNT, 32'h0);
    check_reg(REG_PERIOD, 32'h4);
    check_reg(REG_LOADING, 32'h800);
    check_reg(REG_DELAY0, 32'h0);
    check_reg(REG_BIN_STEP, 32'h0);
    check_reg(REG_BLOCK_STEP, 32'h0);
    check_reg(REG_PULSE_LEN, 32'h0);
    check_reg(REG_BLOCK_TILES, 32'h1);
    check_reg(REG_INJECT, 32'h0);
    read_reg(REG_ID, id);
    $display("ID %08h", id);
    $display("FIGURE lanes %0d", id[3:0]);
    if (id[31:16] != 0 || id[15:8] != 8'h01 || id[7:4] != 0 || !(id[3:0] inside {4'd1, 4'd2}))
      fail($sformatf("ID reads %08h", id));

    // configuration fields
    $display("configuration fields");
    check_field(REG_LOADING, 32'h3ffff);
    check_field(REG_DELAY0, 32'hffff);
    check_field(REG_BIN_STEP, 32'hffff);
    check_field(REG_BLOCK_STEP, 32'hffff);
    check_field(REG_PULSE_LEN, 32'hffff);
    period = 4'd4;
    for (int p = 0; p < 16; p++) begin
      bit valid;
      valid = p inside {1, 2, 4, 8};
      write_reg(REG_PERIOD, 32'(p), !valid);
      if (valid) period = 4'(p);
      check_reg(REG_PERIOD, 32'(period));
    end
    write_reg(REG_BLOCK_TILES, 32'hff);
    check_reg(REG_BLOCK_TILES, 32'hff);
    write_reg(REG_BLOCK_TILES, 32'h0, 1'b1);
    check_reg(REG_BLOCK_TILES, 32'hff);
    write_reg(REG_BLOCK_TILES, 32'h5a);
    check_reg(REG_BLOCK_TILES, 32'h5a);
    write_reg(REG_BLOCK_TILES, 32'h1);
    write_reg(REG_PERIOD, 32'h4);
    write_reg(REG_LOADING, 32'h2468);
    write_reg(REG_DELAY0, 32'h0);
    write_reg(REG_BIN_STEP, 32'h0);
    write_reg(REG_BLOCK_STEP, 32'h0);
    write_reg(REG_PULSE_LEN, 32'h0);

    // read-only, unmapped and unaligned addresses
    $display("error responses");
    write_reg(REG_STATUS, 32'hffffffff, 1'b1);
    write_reg(REG_SOLVER_CYCLES, 32'hffffffff, 1'b1);
    write_reg(REG_ID, 32'h0, 1'b1);
    check_reg(REG_SOLVER_CYCLES, 32'h0);
    check_reg(REG_ID, id);
    unmapped = '{12'h034, 12'h040, 12'h3fc, 12'h7fc, 12'hc00, 12'hffc};
    unaligned = '{12'h001, 12'h006, 12'h013, 12'h802, 12'h8ff};
    foreach (unmapped[i]) begin
      read_reg(unmapped[i], data, 1'b1);
      write_reg(unmapped[i], 32'h1, 1'b1);
    end
    foreach (unaligned[i]) read_reg(unaligned[i], data, 1'b1);
    write_reg(REG_PERIOD + 12'd1, 32'h2, 1'b1);
    write_reg(REG_LOADING + 12'd2, 32'h1, 1'b1);
    check_reg(REG_PERIOD, 32'h4);
    check_reg(REG_LOADING, 32'h2468);

    // TABLE words
    $display("TABLE words");
    words = '{0, 7, 11, 12, 13, 100, 200, 255};
    foreach (words[i]) table_write(words[i], $urandom);
    foreach (words[i]) table_check(words[i]);

    // upset injection and scrubbing
    $display("upset injection");
    write_reg(REG_LOADING, 32'h12345);
    write_reg(REG_INJECT, 32'h00001);
    check_reg(REG_LOADING, 32'h12345);
    check_reg(REG_UPSET_COUNT, 32'h10001);
    read_status(status);
    if (!status[STATUS_UPSET]) fail("STATUS.UPSET is 0 after an injected upset");
    if (status[STATUS_SNAP_UPSET]) fail("STATUS.SNAP_UPSET is 1 without a snapshot upset");
    write_reg(REG_INJECT, 32'h3ffff);
    check_reg(REG_LOADING, 32'h12345);
    check_reg(REG_UPSET_COUNT, 32'h10002);
    write_reg(REG_INJECT, 32'h0);
    check_reg(REG_UPSET_COUNT, 32'h10002);
    write_reg(REG_UPSET_COUNT, 32'h0000ffff);
    check_reg(REG_UPSET_COUNT, 32'h10002);
    write_reg(REG_UPSET_COUNT, 32'h00010000);
    check_reg(REG_UPSET_COUNT, 32'h0);
    read_status(status);
    if (status[STATUS_UPSET]) fail("STATUS.UPSET is 1 after the clear");
    check_reg(REG_INJECT, 32'h0);

    // geometry errors at START
    $display("geometry check at START");
    write_reg(REG_PERIOD, 32'h2);
    table_write(0, 48);
    table_write(1, 81);
    start_expect_geometry_error("intervals adding up to 129");
    table_write(0, 8);
    table_write(1, 120);
    start_expect_geometry_error("an interval of 8");
    write_reg(REG_PERIOD, 32'h1);
    table_write(0, 65);
    start_expect_geometry_error("P = 1 with an interval of 65");
    write_reg(REG_PERIOD, 32'h8);
    for (int g = 0; g < 8; g++) table_write(g, 64);
    table_write(2, 132);
    table_write(3, 30);
    table_write(4, 30);
    start_expect_geometry_error("P = 8 with an interval of 132");

    // Use both ends of the interval range in a good table
    table_write(2, 128);
    table_write(3, 16);
    table_write(4, 16);
    table_write(5, 96);
    for (int c = 0; c < 4; c++) table_write(8 + c, 32'(16'(-60 + 40 * c)));
    write_reg(REG_LOADING, 32'h800);
    start_engine();
    read_status(status);
    if (status[STATUS_GEOM_ERROR]) fail("GEOM_ERROR still set after a START with a good table");

    // while running
    $display("accesses while running");
    read_reg(REG_TABLE + 12'd48, data, 1'b1);
    write_reg(REG_TABLE + 12'd48, 32'h0, 1'b1);
    write_reg(REG_DELAY0, 32'h0077);
    check_reg(REG_DELAY0, 32'h0077);
    write_reg(REG_CTRL, 32'h1);
    wait_status(32'h1 << STATUS_BUSY, 0, 100, "the end of an ignored START");
    read_status(status);
    if (!status[STATUS_RUNNING]) fail("START while running stopped the engine");

    // configuration writes right behind STOP and START, while BUSY
    $display("configuration writes during handshakes");
    write_reg(REG_CTRL, 32'h2);
    write_reg(REG_BIN_STEP, 32'h0033, 1'b1);
    wait_status((32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_BUSY), 0, 2000, "RUNNING low after STOP");
    check_reg(REG_BIN_STEP, 32'h0);
    table_check(12);
    write_reg(REG_CTRL, 32'h1);
    write_reg(REG_PULSE_LEN, 32'h0044, 1'b1);
    read_status(status);
    if (!status[STATUS_BUSY]) fail("STATUS.BUSY is 0 right after START");
    read_reg(REG_TABLE + 12'd48, data, 1'b1);
    wait_status(32'h1 << STATUS_BUSY, 0, 100, "the START handshake");
    check_reg(REG_PULSE_LEN, 32'h0);
    wait_status(32'h1 << STATUS_RUNNING, 32'h1 << STATUS_RUNNING, 20, "RUNNING after START");
    stop_engine();

    // power state in STATUS
    $display("power state");
    power_up();
    read_status(status);
    if (status[STATUS_ISOLATED]) fail("STATUS.ISOLATED is 1 with the array powered");
    @(negedge pclk);
    pwr_iso_req = 1'b1;
    wait_ack(1'b1, 400);
    read_status(status);
    if (!status[STATUS_ISOLATED]) fail("STATUS.ISOLATED is 0 with the array isolated");

    // TABLE while the clk domain is in reset
    $display("TABLE access during rst_n");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge pclk);
    read_status(status);
    if (status[STATUS_CLK_READY] || status[STATUS_RUNNING])
      fail($sformatf("STATUS %08h during rst_n", status));
    if (!pwr_iso_ack || in_ready != 4'b0000 || out_valid)
      fail("the array left isolation during rst_n with the request high");
    read_reg(REG_TABLE + 12'd48, data, 1'b1);
    write_reg(REG_TABLE + 12'd48, 32'h0, 1'b1);
    check_reg(REG_DELAY0, 32'h0077);
    check_reg(REG_LOADING, 32'h800);
    @(negedge clk);
    rst_n = 1'b1;
    wait_status(32'h1 << STATUS_CLK_READY, 32'h1 << STATUS_CLK_READY, 20, "CLK_READY after rst_n");

    // The request is still high, so the array must stay isolated after the reset
    $display("array stays isolated after rst_n with the request high");
    repeat (200) begin
      @(negedge clk);
      if (!pwr_iso_ack || in_ready != 4'b0000 || out_valid)
        fail("the array left isolation after rst_n with the request high");
    end
    read_status(status);
    if (!status[STATUS_ISOLATED]) fail("STATUS.ISOLATED is 0 after rst_n with the request high");
    foreach (table_known[i]) begin
      if (table_known[i]) table_check(i);
    end
    read_status(status);
    if (status[STATUS_SNAP_UPSET]) fail("STATUS.SNAP_UPSET is 1 without a snapshot upset");

    // presetn with the engine stopped: RUNNING reads 1 until the true state is through
    $display("presetn with the engine stopped");
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    apb_idle_time = $realtime;
    apb_transfer(1'b0, REG_STATUS, '0, status, result, waits, 20);
    $display("STATUS %08h in the first pclk cycle after presetn, %0d wait cycles", status, waits);
    if (result != APB_OKAY) fail("STATUS read in the first pclk cycle after presetn failed");
    else if (waits == 0 && !status[STATUS_RUNNING]) fail("STATUS.RUNNING reads 0 right after presetn");
    repeat (6) @(negedge pclk);
    read_status(status);
    if (status[STATUS_RUNNING] || !status[STATUS_CLK_READY])
      fail($sformatf("STATUS %08h six pclk cycles after presetn with the engine stopped", status));
    check_reg(REG_LOADING, 32'h800);
    check_reg(REG_DELAY0, 32'h0);
    table_check(12);

    // Raise test_mode: the partition reset follows rst_n and the clamps pass, so the channels become ready
    $display("test mode");
    monitors_on = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    repeat (8) @(negedge clk);
    if (in_ready != 4'b1111) fail($sformatf("inC_ready %b with test_mode high and the array isolated", in_ready));
    @(negedge clk);
    test_mode = 1'b0;
    repeat (8) @(negedge clk);
    if (in_ready != 4'b0000) fail($sformatf("inC_ready %b after test_mode fell with the array isolated", in_ready));
    reset_all();
    wait_status(32'h1 << STATUS_CLK_READY, 32'h1 << STATUS_CLK_READY, 20, "CLK_READY after reset");
    check_reg(REG_STATUS, 32'h6);
  endtask

  `include "azc_tb_presetn.svh"
  `include "azc_tb_power_presetn.svh"

  // ---------------------------------------------------------------------------------------------------------------
  // Test selection

  initial begin : main
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (test_name == "resets_min" && !$test$plusargs("case=")) case_name = "resets";
    if (test_name == "power_presetn" && !$test$plusargs("case=")) case_name = "power";
    foreach (table_known[i]) table_known[i] = 1'b0;
    foreach (table_shadow[i]) table_shadow[i] = '0;
    foreach (line_start[i]) line_start[i] = 0;
    $display("test %s, case %s, seed %0d", test_name, case_name, seed);

    reset_all();
    if (test_name != "registers") begin
      wait_status(32'h1 << STATUS_CLK_READY, 32'h1 << STATUS_CLK_READY, 20, "CLK_READY after reset");
    end
    case (test_name)
      "workload", "stalls", "tiles", "uneven", "p1", "p4", "overflow": begin
        if (test_name == "stalls") begin
          source_pause_percent = 10;
          sink_mode = SINK_STALLS;
          sink_stall_percent = 20;
        end else if (test_name != "workload") begin
          source_pause_percent = 5;
          sink_mode = SINK_RANDOM;
          sink_stall_percent = 10;
        end
        test_stream();
      end
      "power", "power_partial": begin
        if (test_name == "power_partial") begin
          source_pause_percent = 10;
          sink_mode = SINK_RANDOM;
          sink_stall_percent = 10;
        end
        test_power();
      end
      "resets": test_resets();
      "resets_min": test_resets_min();
      "registers": test_registers();
      "presetn_handshake": test_presetn_handshake();
      "power_presetn": test_power_presetn();
      default: fail_stop({"unknown test ", test_name});
    endcase

    // Run the handshake reset test after another, from a new reset, since the sign-off bench takes twelve
    // runs at most
    if ($test$plusargs("presetn_handshake") && test_name != "presetn_handshake") begin
      stop_traffic();
      source_pause_percent = 0;
      sink_mode = SINK_READY;
      sink_stall_percent = 0;
      reset_all();
      wait_status(32'h1 << STATUS_CLK_READY, 32'h1 << STATUS_CLK_READY, 20, "CLK_READY after reset");
      case_name = "presetn_handshake";
      test_presetn_handshake();
    end

    // Follow with presetn on an isolated array in the same way
    if ($test$plusargs("power_presetn") && test_name != "power_presetn") begin
      stop_traffic();
      source_pause_percent = 0;
      sink_mode = SINK_READY;
      sink_stall_percent = 0;
      reset_all();
      wait_status(32'h1 << STATUS_CLK_READY, 32'h1 << STATUS_CLK_READY, 20, "CLK_READY after reset");
      case_name = "power";
      test_power_presetn();
    end
    finish_run();
  end

endmodule
