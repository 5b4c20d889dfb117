// Four-state power cycle test

`timescale 1ns / 1ps

module tb_power;

  localparam int CHANNELS = 4;
  localparam int TILE_SAMPLES = 1024;
  localparam int LINE_OUTPUTS = 512;
  localparam int TILE_OUTPUTS = 8 * LINE_OUTPUTS;
  localparam int OFF_CYCLES = 300;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_ISOLATED = 2;
  localparam int STATUS_GEOM_ERROR = 5;
  localparam int STATUS_BUSY = 6;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [3:0]  in_valid = '0;
  logic [31:0] in_data [CHANNELS];
  wire  [3:0]  in_ready;
  wire         out_valid;
  wire  [47:0] out_data;
  logic        out_ready = 1'b1;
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
  wire  [11:0] scan_out;

  always #4.3475 clk = !clk;
  always #10 pclk = !pclk;

  azc_top u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .in0_valid  (in_valid[0]),
    .in0_data   (in_data[0]),
    .in0_ready  (in_ready[0]),
    .in1_valid  (in_valid[1]),
    .in1_data   (in_data[1]),
    .in1_ready  (in_ready[1]),
    .in2_valid  (in_valid[2]),
    .in2_data   (in_data[2]),
    .in2_ready  (in_ready[2]),
    .in3_valid  (in_valid[3]),
    .in3_data   (in_data[3]),
    .in3_ready  (in_ready[3]),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .pwr_iso_req(pwr_iso_req),
    .pwr_iso_ack(pwr_iso_ack),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (12'd0),
    .scan_out   (scan_out)
  );

  // Supply model, generated from the design
  `include "power_state.svh"

  int     errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR [clk cycle %0d] %s", cycle, text);
  endtask

  task automatic finish();
    if (errors == 0) $display("PASS power: outputs and always-on registers stayed known, first line after power-up correct");
    else $display("FAIL power: %0d errors", errors);
    $finish;
  endtask

  task automatic fail_stop(input string text);
    fail(text);
    finish();
  endtask

  // Case files
  string       case_dir;
  logic [43:0] setup [64];
  logic [31:0] samples [CHANNELS][TILE_SAMPLES];
  logic [47:0] expected [TILE_OUTPUTS];
  int          setup_count;

  // Read the first words of a hex file, one a line
  logic [63:0] words [$];

  task automatic read_words(input string name, input int count, input bit fewer = 1'b0);
    int          file;
    logic [63:0] word;
    file = $fopen({case_dir, "/", name}, "r");
    if (file == 0) fail_stop({case_dir, "/", name, " is missing"});
    words.delete();
    while (words.size() < count && $fscanf(file, "%h\n", word) == 1) words.push_back(word);
    $fclose(file);
    if (!fewer && words.size() < count) fail_stop($sformatf("%s holds %0d words, fewer than %0d", name, words.size(), count));
  endtask

  task automatic load_case();
    if (!$value$plusargs("case=%s", case_dir)) fail_stop("no +case=FOLDER given");
    $display("loading %s", case_dir);

    // Take the APB writes up to the end marker
    read_words("setup.hex", $size(setup) + 1, 1'b1);
    setup_count = -1;
    for (int i = 0; i < words.size() && setup_count < 0; i++) begin
      logic [63:0] word;
      word = words[i];
      if (word == 64'hfffffffffff) setup_count = i;
      else if (i < $size(setup)) setup[i] = word[43:0];
    end
    if (setup_count < 0) fail_stop("setup.hex has no end marker");
    for (int c = 0; c < CHANNELS; c++) begin
      read_words($sformatf("take0_in%0d.hex", c), TILE_SAMPLES);
      for (int i = 0; i < TILE_SAMPLES; i++) samples[c][i] = words[i];
    end
    read_words("take0_out.hex", TILE_OUTPUTS);
    for (int i = 0; i < TILE_OUTPUTS; i++) expected[i] = words[i];
    $display("  %0d setup writes, a tile of %0d samples a channel, %0d outputs", setup_count, TILE_SAMPLES, TILE_OUTPUTS);
  endtask

  // Channel sources, driven at the falling edge and counted at the rising edge
  bit source_on = 1'b0;
  int source_index [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_source
    always @(posedge clk) begin
      if (source_on && in_valid[c] && in_ready[c]) source_index[c]++;
    end

    always @(negedge clk) begin
      in_valid[c] = source_on && source_index[c] < TILE_SAMPLES;
      in_data[c] = in_valid[c] ? samples[c][source_index[c]] : 32'd0;
    end
  end

  task automatic stream_tile();
    longint start;
    for (int c = 0; c < CHANNELS; c++) source_index[c] = 0;
    source_on = 1'b1;
    start = cycle;
    while (source_index[0] < TILE_SAMPLES || source_index[1] < TILE_SAMPLES || source_index[2] < TILE_SAMPLES ||
           source_index[3] < TILE_SAMPLES) begin
      @(negedge clk);
      if (cycle - start > 20 * TILE_SAMPLES) fail_stop("a tile was not taken within 20 cycles a sample");
    end
    source_on = 1'b0;
    $display("tile streamed at clk cycle %0d", cycle);
  endtask

  // Output sink, always ready
  int sink_index = 0;
  int sink_limit = 0;
  int sink_matched = 0;

  always @(posedge clk) begin
    if (out_valid === 1'b1) begin
      if (sink_index >= sink_limit) begin
        fail($sformatf("output %012h beyond the %0d expected", out_data, sink_limit));
      end else if (out_data !== expected[sink_index]) begin
        fail($sformatf("output %0d is %012h, expected %012h", sink_index, out_data, expected[sink_index]));
      end else begin
        sink_matched++;
      end
      sink_index++;
    end
  end

  always @(negedge clk) begin
    if (cycle % 4096 == 0 && cycle != 0) begin
      $display("clk cycle %0d, %0d outputs", cycle, sink_index);
      $fflush;
    end
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      if (++waits > 200) fail_stop($sformatf("no apb_pready for 0x%03h", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== 1'b0) fail($sformatf("write of %08h to 0x%03h answered with PSLVERR", data, address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) fail($sformatf("read of 0x%03h answered with PSLVERR", address));
  endtask

  task automatic wait_status(input int bit_index, input bit level, input string what);
    logic [31:0] status;
    for (int i = 0; i < 1000; i++) begin
      read_reg(REG_STATUS, status);
      if (status[bit_index] === level) return;
    end
    fail_stop($sformatf("%s: STATUS %08h", what, status));
  endtask

  task automatic wait_ack(input bit level);
    for (int i = 0; i < 100000; i++) begin
      if (pwr_iso_ack === level) return;
      @(negedge pclk);
    end
    fail_stop($sformatf("pwr_iso_ack not %0d", level));
  endtask

  // Icarus's $isunknown misreads a concatenation of nets, so reduce instead
  function automatic bit any_unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  // Control outputs must be known from the reset on
  bit control_check = 1'b0;

  always @(negedge clk) begin
    if (control_check && any_unknown({in_ready, out_valid, apb_pready, apb_pslverr, pwr_iso_ack}))
      fail($sformatf("control output unknown: in_ready %b out_valid %b apb_pready %b apb_pslverr %b pwr_iso_ack %b",
                     in_ready, out_valid, apb_pready, apb_pslverr, pwr_iso_ack));
  end

  // While the array supply is unknown, every top output and always-on register must be known
  localparam int OUTPUT_PORTS = 11;
  localparam int OUTPUT_BITS = $bits(in_ready) + $bits(out_valid) + $bits(out_data) + $bits(apb_prdata) +
                               $bits(apb_pready) + $bits(apb_pslverr) + $bits(pwr_iso_ack) + $bits(scan_out);

  bit supply_unknown = 1'b0;
  int off_checks = 0;
  int output_misses = 0;
  int register_misses = 0;
  int most_newly_unknown = 0;

  always @(negedge clk) begin
    if (supply_unknown) begin
      int newly_unknown;
      off_checks++;
      if (any_unknown({in_ready, out_valid, out_data, apb_prdata, apb_pready, apb_pslverr, pwr_iso_ack, scan_out})) begin
        output_misses++;
        fail($sformatf("top output unknown with the array off: in_ready %b out_valid %b out_data %h apb_prdata %h apb_pready %b apb_pslverr %b pwr_iso_ack %b scan_out %b",
                       in_ready, out_valid, out_data, apb_prdata, apb_pready, apb_pslverr, pwr_iso_ack, scan_out));
      end
      newly_unknown = unknown_always_on(1'b0, errors < 20);
      if (newly_unknown != 0) begin
        register_misses++;
        if (newly_unknown > most_newly_unknown) most_newly_unknown = newly_unknown;
        fail($sformatf("%0d always-on registers became unknown with the array off", newly_unknown));
      end
    end
  end

  initial begin
    logic [31:0] status;
    int          baseline_unknown;

    load_case();
    $display("%0d partition registers, %0d always-on registers and %0d always-on memories", PARTITION_REGISTERS,
             ALWAYS_ON_REGISTERS, ALWAYS_ON_MEMORIES);
    $display("%0d top output ports (%0d bits) and the always-on registers are watched while VDD_SW is unknown",
             OUTPUT_PORTS, OUTPUT_BITS);

    // Reset both domains
    repeat (4) @(negedge clk);
    control_check = 1'b1;
    repeat (16) @(negedge clk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge pclk);
    $display("reset released at clk cycle %0d", cycle);

    // Configure, load the table and start the engine
    for (int i = 0; i < setup_count; i++) write_reg(setup[i][43:32], setup[i][31:0]);
    write_reg(REG_CTRL, 32'h1);
    wait_status(STATUS_BUSY, 1'b0, "START handshake");
    read_reg(REG_STATUS, status);
    if (status[STATUS_RUNNING] !== 1'b1 || status[STATUS_GEOM_ERROR] !== 1'b0)
      fail_stop($sformatf("engine not running after START: STATUS %08h", status));
    $display("engine started at clk cycle %0d", cycle);

    // Power the array up and stream one tile
    pwr_iso_req = 1'b0;
    wait_ack(1'b0);
    $display("array powered up at clk cycle %0d", cycle);
    sink_index = 0;
    sink_limit = TILE_OUTPUTS;
    stream_tile();

    // Power down, after which the tile's outputs must have drained
    pwr_iso_req = 1'b1;
    wait_ack(1'b1);
    $display("power-down acknowledged at clk cycle %0d, %0d of %0d outputs, %0d matched the reference model", cycle,
             sink_index, TILE_OUTPUTS, sink_matched);
    if (sink_index != TILE_OUTPUTS) fail($sformatf("%0d outputs before the acknowledge, expected %0d", sink_index, TILE_OUTPUTS));

    // Remove the array supply
    repeat (4) @(negedge clk);
    baseline_unknown = unknown_always_on(1'b1, 1'b1);
    $display("%0d always-on registers already hold unknown words, and must gain no more:", baseline_unknown);
    show_unknown_units();
    $display("array supply unknown from clk cycle %0d", cycle);
    supply_off();
    supply_unknown = 1'b1;
    if ($test$plusargs("open_clamps")) begin
      $display("test_mode raised, which forces the clamps open");
      test_mode = 1'b1;
    end
    repeat (OFF_CYCLES / 2) @(negedge clk);
    read_reg(REG_STATUS, status);
    if (status[STATUS_ISOLATED] !== 1'b1) fail($sformatf("STATUS %08h with the array off, ISOLATED expected", status));
    repeat (OFF_CYCLES / 2) @(negedge clk);
    test_mode = 1'b0;
    supply_unknown = 1'b0;
    supply_on();
    $display("array supply restored at clk cycle %0d after %0d checks", cycle, off_checks);
    $display("power: %0d clk cycles with VDD_SW unknown (%0d registers, %0d SRAMs and %0d output bits of %0d partitions driven to X)",
             off_checks, PARTITION_REGISTERS, PARTITION_SRAMS, PARTITION_OUTPUT_BITS, PARTITIONS);
    $display("power: %0d top output ports (%0d bits) watched in each of those cycles, unknown in %0d cycles",
             OUTPUT_PORTS, OUTPUT_BITS, output_misses);
    $display("power: %0d always-on registers watched in each of those cycles, %0d of them known at power-down, up to %0d became unknown, in %0d cycles",
             ALWAYS_ON_REGISTERS + ALWAYS_ON_MEMORIES, ALWAYS_ON_REGISTERS + ALWAYS_ON_MEMORIES - baseline_unknown,
             most_newly_unknown, register_misses);

    // Stop here when the supply-off phase failed
    if (errors != 0) finish();

    // Wake the array and check the first line of the new take
    sink_index = 0;
    sink_matched = 0;
    $display("power-up requested on pwr_iso_req at clk cycle %0d", cycle);
    pwr_iso_req = 1'b0;
    wait_ack(1'b0);
    $display("array powered up at clk cycle %0d, pwr_iso_ack low", cycle);
    stream_tile();
    for (int i = 0; i < 40000 && sink_index < LINE_OUTPUTS; i++) @(negedge clk);
    if (sink_index < LINE_OUTPUTS) fail($sformatf("%0d of %0d outputs of the first line after power-up", sink_index, LINE_OUTPUTS));
    else $display("first line after power-up checked at clk cycle %0d", cycle);
    repeat (20) @(negedge clk);
    $display("power: %0d output samples after power-up compared with the reference model, %0d matched (range line of %0d)",
             sink_index, sink_matched, LINE_OUTPUTS);
    finish();
  end

endmodule
