// Tile read to output latency

module azc_latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 4;
  localparam int LINE_OUTPUTS = 512;
  localparam int LINE_WORDS = 64;
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_OUTPUTS = 16384;
  localparam int MAX_READS = MAX_OUTPUTS / LINE_OUTPUTS * LINE_WORDS;
  localparam int MAX_SETUP = 64;
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_PERIOD = 12'h010;
  localparam logic [11:0] REG_TABLE = 12'h800;

  string case_name = "p4";
  int limit = 15;
  longint max_cycles = 200000;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint cycle = 0;

  always #4.3475 clk = ~clk;

  initial begin
    #3.3;
    forever #10.0 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ports
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [3:0]  in_valid = '0;
  logic [31:0] in_data [CHANNELS] = '{default: '0};
  wire  [3:0]  in_ready;
  wire         out_valid;
  wire  [47:0] out_data;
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
  wire  [11:0] scan_out;

  // Hold out_ready high throughout, so that every output leaves the buffer as it arrives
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
    .out_ready   (1'b1),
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
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (12'd0),
    .scan_out    (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR [clk cycle %0d] %s", cycle, message);
    errors++;
  endtask

  initial begin
    wait (cycle >= max_cycles);
    $display("ERROR watchdog: %0d clk cycles elapsed", max_cycles);
    $display("LATENCY FAIL");
    $finish;
  end

  // case vectors
  logic [44:0] setup_words [MAX_SETUP];
  logic [32:0] load_samples [MAX_SAMPLES];
  logic [48:0] load_outputs [MAX_OUTPUTS];
  logic [31:0] samples [CHANNELS][MAX_SAMPLES];
  logic [47:0] expected [MAX_OUTPUTS];
  int          sample_count [CHANNELS];
  int          output_count = 0;
  int          setup_count = 0;
  int          period = 4;
  int          intervals [8];

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name};
    $display("loading case %s", folder);
    foreach (setup_words[i]) setup_words[i] = {1'b1, 44'h0};
    $readmemh({folder, "/setup.hex"}, setup_words);
    while (setup_count < MAX_SETUP && !setup_words[setup_count][44] &&
           setup_words[setup_count][43:0] != 44'hfffffffffff)
      setup_count++;
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (load_samples[i]) load_samples[i] = {1'b1, 32'h0};
      $readmemh($sformatf("%s/take0_in%0d.hex", folder, c), load_samples);
      sample_count[c] = 0;
      while (sample_count[c] < MAX_SAMPLES && !load_samples[sample_count[c]][32]) begin
        samples[c][sample_count[c]] = load_samples[sample_count[c]][31:0];
        sample_count[c]++;
      end
    end
    foreach (load_outputs[i]) load_outputs[i] = {1'b1, 48'h0};
    $readmemh({folder, "/take0_out.hex"}, load_outputs);
    while (output_count < MAX_OUTPUTS && !load_outputs[output_count][48]) begin
      expected[output_count] = load_outputs[output_count][47:0];
      output_count++;
    end
    if (setup_count == 0 || output_count == 0 || output_count % LINE_OUTPUTS != 0)
      fail($sformatf("case %s: %0d setup writes and %0d outputs", case_name, setup_count, output_count));
    $display("  %0d setup writes, %0d samples a channel, %0d outputs", setup_count, sample_count[0], output_count);
  endtask

  // APB master, driven at the falling pclk edge
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int waits = 0; !apb_pready && waits < 40; waits++) @(negedge pclk);
    if (!apb_pready) fail($sformatf("write to %03h never completed", address));
    if (apb_pslverr) fail($sformatf("write %08h to %03h answered PSLVERR", data, address));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int waits = 0; !apb_pready && waits < 40; waits++) @(negedge pclk);
    if (!apb_pready) fail($sformatf("read of %03h never completed", address));
    data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int i = 0; i < 2000; i++) begin
      apb_read(REG_STATUS, status);
      if ((status & mask) == value) return;
    end
    fail({"STATUS never showed ", what});
  endtask

  // Slot of each output and the first output that needs each word, from the interval table
  int first_user [LINE_WORDS];

  function automatic int pulse_time(input int pulse);
    int q;
    int g;
    int time_units;
    q = (pulse >= 0) ? pulse / period : -((-pulse + period - 1) / period);
    g = pulse - q * period;
    time_units = q * 64 * period;
    for (int i = 0; i < g; i++) time_units += intervals[i];
    return time_units;
  endfunction

  task automatic find_first_users();
    int slot;
    int origin;
    foreach (first_user[w]) first_user[w] = -1;
    origin = intervals[(2 * period - 2) % period] + intervals[period - 1];
    slot = -2;
    for (int n = 0; n < LINE_OUTPUTS; n++) begin
      int position;
      position = 16 * n - origin;
      while (pulse_time(slot + 1) <= position) slot++;
      if (n == 0 && slot != -2) fail($sformatf("output 0 lies in slot %0d, not -2", slot));

      // Taps slot - 1 to slot + 2 read words (slot - 1) / 2 to (slot + 2) / 2
      for (int tap = slot - 1; tap <= slot + 2; tap++) begin
        if (tap >= 0 && first_user[tap / 2] < 0) first_user[tap / 2] = n;
      end
    end
    foreach (first_user[w]) begin
      if (first_user[w] < 0) fail($sformatf("no output uses word %0d", w));
    end
    $display("word 0 first used by output %0d, word 63 by output %0d", first_user[0], first_user[63]);
  endtask

  // channel sources
  // Drive at the falling edge and count the transfer that the next rising edge takes
  bit source_on = 1'b0;
  bit source_fire [CHANNELS] = '{default: 1'b0};
  int source_index [CHANNELS] = '{default: 0};

  always @(negedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (source_fire[c]) source_index[c]++;
      in_valid[c] = source_on && source_index[c] < sample_count[c];
      if (in_valid[c]) in_data[c] = samples[c][source_index[c]];
      source_fire[c] = in_valid[c] && in_ready[c];
    end
  end

  // outputs, checked against the model and stamped with their cycle
  int     output_index = 0;
  longint output_cycle [MAX_OUTPUTS];

  always @(posedge clk) begin
    if (out_valid && output_index < MAX_OUTPUTS) begin
      if (output_index >= output_count) fail($sformatf("extra output %012h", out_data));
      else if (out_data !== expected[output_index])
        fail($sformatf("output %0d is %012h, expected %012h", output_index, out_data, expected[output_index]));
      output_cycle[output_index] = cycle;
      output_index++;
    end
  end

  // tile reads of partition 0 at the macro pins
  int     read_count = 0;
  longint read_cycle [MAX_READS];
  bit     read_bank [MAX_READS];
  logic [8:0] read_address [MAX_READS];

  wire       tile0_enable;
  wire       tile0_write;
  wire       tile0_read_enable;
  wire [8:0] tile0_address;
  wire       tile1_enable;
  wire       tile1_write;
  wire       tile1_read_enable;
  wire [8:0] tile1_address;

  // The final netlist keeps each macro instance under its flattened name
`ifdef NETLIST
  localparam string TILE_PINS = "dut.u_part0.u_tile0/u_macro and u_tile1/u_macro, pins A_MEN, A_REN, A_WEN, A_ADDR";
  assign tile0_enable = dut.u_part0.\u_tile0/u_macro .A_MEN;
  assign tile0_write = dut.u_part0.\u_tile0/u_macro .A_WEN;
  assign tile0_read_enable = dut.u_part0.\u_tile0/u_macro .A_REN;
  assign tile0_address = dut.u_part0.\u_tile0/u_macro .A_ADDR;
  assign tile1_enable = dut.u_part0.\u_tile1/u_macro .A_MEN;
  assign tile1_write = dut.u_part0.\u_tile1/u_macro .A_WEN;
  assign tile1_read_enable = dut.u_part0.\u_tile1/u_macro .A_REN;
  assign tile1_address = dut.u_part0.\u_tile1/u_macro .A_ADDR;
`else
  localparam string TILE_PINS = "dut.u_part0.u_tile0.u_macro and u_tile1.u_macro, pins A_MEN, A_REN, A_WEN, A_ADDR";
  assign tile0_enable = dut.u_part0.u_tile0.u_macro.A_MEN;
  assign tile0_write = dut.u_part0.u_tile0.u_macro.A_WEN;
  assign tile0_read_enable = dut.u_part0.u_tile0.u_macro.A_REN;
  assign tile0_address = dut.u_part0.u_tile0.u_macro.A_ADDR;
  assign tile1_enable = dut.u_part0.u_tile1.u_macro.A_MEN;
  assign tile1_write = dut.u_part0.u_tile1.u_macro.A_WEN;
  assign tile1_read_enable = dut.u_part0.u_tile1.u_macro.A_REN;
  assign tile1_address = dut.u_part0.u_tile1.u_macro.A_ADDR;
`endif

  wire tile0_read = tile0_enable && tile0_read_enable && !tile0_write;
  wire tile1_read = tile1_enable && tile1_read_enable && !tile1_write;

  always @(posedge clk) begin
    if (rst_n && (tile0_read || tile1_read) && read_count < MAX_READS) begin
      if (tile0_read && tile1_read) fail("both tile banks read in one cycle");
      read_cycle[read_count] = cycle;
      read_bank[read_count] = tile1_read;
      read_address[read_count] = tile1_read ? tile1_address : tile0_address;
      read_count++;
    end
  end

  // Match each read with the first output that uses its word
  task automatic measure();
    int most;
    int least;
    int line;
    int words;
    int previous;
    int histogram [32];
    most = 0;
    least = 1000;
    line = -1;
    words = LINE_WORDS;
    previous = LINE_WORDS;
    foreach (histogram[i]) histogram[i] = 0;
    for (int k = 0; k < read_count; k++) begin
      int bin;
      int word;
      int latency;
      bin = int'(read_address[k][8:6]);
      word = int'(read_address[k][5:0]);

      // A line reads its words in order, so a lower word starts the next line
      if (word <= previous) begin
        if (words != LINE_WORDS) fail($sformatf("line %0d read %0d words, not %0d", line, words, LINE_WORDS));
        line++;
        words = 0;
      end
      previous = word;
      words++;
      if (bin != line % 8 || read_bank[k] != (line / 8) % 2)
        fail($sformatf("read %0d of bank %0d bin %0d word %0d, expected line %0d", k, read_bank[k], bin, word, line));
      if (line * LINE_OUTPUTS >= output_count) begin
        fail($sformatf("read of word %0d beyond the last line", word));
        continue;
      end

      latency = int'(output_cycle[line * LINE_OUTPUTS + first_user[word]] - read_cycle[k]);
      if (latency > most) most = latency;
      if (latency < least) least = latency;
      histogram[(latency >= 0 && latency < 32) ? latency : 31]++;
    end
    if (words != LINE_WORDS) fail($sformatf("line %0d read %0d words, not %0d", line, words, LINE_WORDS));
    if (line + 1 != output_count / LINE_OUTPUTS)
      fail($sformatf("reads cover %0d lines, the case has %0d", line + 1, output_count / LINE_OUTPUTS));
    foreach (histogram[i]) begin
      if (histogram[i] != 0) $display("  %0d reads at %0d cycles", histogram[i], i);
    end
    $display("%0d reads over %0d lines, shortest %0d cycles", read_count, line + 1, least);
    $display("latency %0d cycles (limit %0d)", most, limit);
    if (most > limit) fail($sformatf("latency of %0d cycles is above the limit of %0d", most, limit));
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("limit=%d", limit));
    load_case();
    $display("tile reads observed at %s", TILE_PINS);

    // Take the interval table and period from the setup writes
    foreach (intervals[i]) intervals[i] = 0;
    for (int i = 0; i < setup_count; i++) begin
      logic [11:0] address;
      address = setup_words[i][43:32];
      if (address == REG_PERIOD) period = int'(setup_words[i][3:0]);
      if (address >= REG_TABLE && address < REG_TABLE + 12'd32) intervals[address[4:2]] = int'(setup_words[i][15:0]);
    end
    $display("P = %0d, intervals %0d %0d %0d %0d %0d %0d %0d %0d", period, intervals[0], intervals[1],
             intervals[2], intervals[3], intervals[4], intervals[5], intervals[6], intervals[7]);
    find_first_users();

    // reset
    repeat (20) @(negedge clk);
    presetn = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    wait_status(32'h2, 32'h2, "CLK_READY");

    // configure, start and power up
    $display("configuring");
    for (int i = 0; i < setup_count; i++) apb_write(setup_words[i][43:32], setup_words[i][31:0]);
    apb_write(REG_CTRL, 32'h1);
    wait_status(32'h41, 32'h1, "RUNNING");
    @(negedge pclk);
    pwr_iso_req = 1'b0;
    wait (!pwr_iso_ack);
    $display("array powered up at clk cycle %0d", cycle);

    // stream the take
    source_on = 1'b1;
    for (int line = 0; line < output_count / LINE_OUTPUTS; line++) begin
      wait (output_index >= (line + 1) * LINE_OUTPUTS);
      $display("line %0d out at clk cycle %0d", line, cycle);
    end
    repeat (100) @(negedge clk);
    $display("%0d outputs checked", output_index);

    measure();
    if (errors == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL: %0d errors", errors);
    $finish;
  end

endmodule
