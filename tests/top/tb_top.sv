// Top-level smoke test

`timescale 1ns / 1ps

module tb_top #(
  parameter int P = 4
);

  // Take configuration
  localparam int DELAY0      = 100;
  localparam int BIN_STEP    = 7;
  localparam int BLOCK_STEP  = 1000;
  localparam int BLOCK_TILES = 2;
  localparam int TILE        = 1024;
  localparam int LINE        = 512;
  localparam int LANES       = 1;

  int interval [8];
  int position [4] = '{0, 20, -20, 40};

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [3:0]  in_valid = '0;
  logic [31:0] in_data [4];
  logic [3:0]  in_ready;
  logic        out_valid;
  logic [47:0] out_data;
  logic        out_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        pwr_iso_req = 1'b1;
  logic        pwr_iso_ack;
  logic [11:0] scan_out;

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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (12'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string what);
    errors++;
    $display("[%0t] ERROR %s", $time, what);
  endtask

  // APB transfers
  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
    end while (!apb_pready);
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic expect_error);
    logic [31:0] rdata;
    logic        error;
    apb(1'b1, addr, data, rdata, error);
    if (error != expect_error) begin
      fail($sformatf("write 0x%03h: pslverr %0d, expected %0d", addr, error, expect_error));
    end
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, input logic expect_error);
    logic error;
    apb(1'b0, addr, 32'd0, data, error);
    if (error != expect_error) begin
      fail($sformatf("read 0x%03h: pslverr %0d, expected %0d", addr, error, expect_error));
    end
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    do begin
      read_reg(12'h004, status, 1'b0);
    end while (status[6]);
  endtask

  // Pulse times and output slots as the specification defines them
  function automatic int pulse_time(int p);
    int period_index;
    int g;
    int t;
    period_index = (p >= 0) ? p / P : -((P - 1 - p) / P);
    g = p - period_index * P;
    t = 0;
    for (int k = 0; k < g; k++) begin
      t += interval[k];
    end
    return t + 64 * P * period_index;
  endfunction

  function automatic int slot(int n);
    int y;
    y = 16 * n - (interval[(P - 2 + P) % P] + interval[(P - 1) % P]);
    for (int p = -3; p < 130; p++) begin
      if (pulse_time(p) <= y && y < pulse_time(p + 1)) begin
        return p;
      end
    end
    return 999;
  endfunction

  int expected_tap [LINE];

  // Pick an uneven stagger that adds up to 64 P
  initial begin
    case (P)
      1:       interval = '{64, 0, 0, 0, 0, 0, 0, 0};
      2:       interval = '{40, 88, 0, 0, 0, 0, 0, 0};
      8:       interval = '{16, 128, 64, 64, 32, 96, 48, 64};
      default: interval = '{48, 80, 56, 72, 0, 0, 0, 0};
    endcase
    for (int n = 0; n < LINE; n++) begin
      expected_tap[n] = slot(n) - 1;
    end
  end

  // Check every command against the line order of the take
  int commands = 0;
  int take_lines = 0;
  int take_commands = 0;
  int solves = 0;
  longint line_start = 0;
  longint line_cycles = 0;

  always @(negedge clk) begin
    if (u_dut.seq_valid) begin
      int n;
      int line;
      int tile;
      n    = take_commands % LINE;
      line = take_commands / LINE;
      tile = line / 8;
      if (u_dut.seq_phase != 5'(n % (4 * P))) begin
        fail($sformatf("command %0d: phase %0d, expected %0d", take_commands, u_dut.seq_phase, n % (4 * P)));
      end
      if ($signed(u_dut.seq_tap) != expected_tap[n]) begin
        fail($sformatf("command %0d: tap %0d, expected %0d", take_commands, $signed(u_dut.seq_tap), expected_tap[n]));
      end
      if (u_dut.seq_bin != 3'(line % 8)) begin
        fail($sformatf("command %0d: bin %0d", take_commands, u_dut.seq_bin));
      end
      if (u_dut.seq_tbank != 1'(tile % 2) || u_dut.seq_wbank != 1'(line % 2)) begin
        fail($sformatf("command %0d: banks %0d %0d", take_commands, u_dut.seq_tbank, u_dut.seq_wbank));
      end
      if (u_dut.seq_fresh != (tile % BLOCK_TILES == 0)) begin
        fail($sformatf("command %0d: fresh %0d", take_commands, u_dut.seq_fresh));
      end
      if (u_dut.seq_last != (n == LINE - 1 && line % 8 == 7)) begin
        fail($sformatf("command %0d: last %0d", take_commands, u_dut.seq_last));
      end
      if (n == 0) begin
        if (take_commands > 0 && line % 8 != 0 && cycle - line_start > line_cycles) begin
          line_cycles = cycle - line_start;
        end
        line_start = cycle;
      end
      commands++;
      take_commands++;
    end
    if (u_dut.solver_start) begin
      int tile;
      int expected;
      tile = take_lines / 8;
      expected = (DELAY0 + (tile / BLOCK_TILES) * BLOCK_STEP + (take_lines % 8) * BIN_STEP) % 65536;
      if (u_dut.solver_delay != 16'(expected)) begin
        fail($sformatf("line %0d: echo delay %0d, expected %0d", take_lines, u_dut.solver_delay, expected));
      end
      take_lines++;
      solves++;
    end
  end

  // Check each output against the sum of the four partial sums
  logic [47:0] expected [$];

  function automatic logic [23:0] saturate(longint value);
    if (value > 64'sd8388607) begin
      return 24'h7FFFFF;
    end
    if (value < -64'sd8388608) begin
      return 24'h800000;
    end
    return 24'(value);
  endfunction

  always @(negedge clk) begin
    if (u_dut.u_part0.psum_valid) begin
      longint sum_i;
      longint sum_q;
      sum_i = longint'($signed(u_dut.u_part0.psum_data[47:24])) + longint'($signed(u_dut.u_part1.psum_data[47:24]))
            + longint'($signed(u_dut.u_part2.psum_data[47:24])) + longint'($signed(u_dut.u_part3.psum_data[47:24]));
      sum_q = longint'($signed(u_dut.u_part0.psum_data[23:0])) + longint'($signed(u_dut.u_part1.psum_data[23:0]))
            + longint'($signed(u_dut.u_part2.psum_data[23:0])) + longint'($signed(u_dut.u_part3.psum_data[23:0]));
      expected.push_back({saturate(sum_i), saturate(sum_q)});
    end
    if (out_valid && out_ready) begin
      if (expected.size() == 0) begin
        fail("output without a partial sum");
      end else begin
        logic [47:0] want;
        want = expected.pop_front();
        if (out_data != want) begin
          fail($sformatf("output %0d: 0x%012h, expected 0x%012h", outputs, out_data, want));
        end
        if (out_data != 0) begin
          nonzero++;
        end
      end
    end
  end

  // Count outputs and measure the top's share of the latency
  int     outputs = 0;
  int     nonzero = 0;
  longint first_psum = -1;
  longint first_output = -1;

  always @(negedge clk) begin
    if (u_dut.u_part0.psum_valid && first_psum < 0) begin
      first_psum = cycle;
    end
    if (out_valid && first_output < 0) begin
      first_output = cycle;
    end
    if (out_valid && out_ready) begin
      outputs++;
    end
  end

  // Drive one tile into each channel, holding valid across ready low
  task automatic send_tile(input int channel, input int tile);
    for (int i = 0; i < TILE; i++) begin
      @(posedge clk);
      #1;
      in_valid[channel] = 1'b1;
      in_data[channel]  = {16'(channel * 1000 + tile * 7 + i), 16'(i)};
      do begin
        @(negedge clk);
      end while (!in_ready[channel]);
    end
    @(posedge clk);
    #1;
    in_valid[channel] = 1'b0;
  endtask

  task automatic send_tiles(input int tiles, input int first);
    fork
      for (int t = 0; t < tiles; t++) send_tile(0, first + t);
      for (int t = 0; t < tiles; t++) send_tile(1, first + t);
      for (int t = 0; t < tiles; t++) send_tile(2, first + t);
      for (int t = 0; t < tiles; t++) send_tile(3, first + t);
    join
  endtask

  task automatic wait_outputs(input int count);
    int limit;
    limit = 0;
    while (outputs < count && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    if (outputs != count) begin
      fail($sformatf("outputs %0d, expected %0d", outputs, count));
    end
  endtask

  // Stall the output stream at random once the latency has been seen
  logic stall_enable = 1'b0;

  always @(posedge clk) begin
    #1;
    out_ready <= !stall_enable || ($urandom_range(0, 3) != 0);
  end

  initial begin
    logic [31:0] data;
    logic        error;

    foreach (in_data[c]) begin
      in_data[c] = '0;
    end

    // Reset
    $display("[%0t] reset", $time);
    #100;
    presetn = 1'b1;
    #100;
    rst_n = 1'b1;
    #200;

    read_reg(12'h004, data, 1'b0);
    $display("[%0t] STATUS after reset 0x%02h", $time, data[6:0]);
    if (data[2:0] != 3'b110) begin
      fail("STATUS after reset: expected ISOLATED and CLK_READY, not RUNNING");
    end

    // Power the array up
    $display("[%0t] power up", $time);
    pwr_iso_req = 1'b0;
    wait (pwr_iso_ack == 1'b0);
    repeat (4) @(posedge clk);
    if (in_ready != 4'hF) begin
      fail("inputs not ready after power-up");
    end

    // Configure, including the refused writes
    $display("[%0t] configure", $time);
    write_reg(12'h010, P, 1'b0);
    write_reg(12'h010, 3, 1'b1);
    write_reg(12'h018, DELAY0, 1'b0);
    write_reg(12'h01C, BIN_STEP, 1'b0);
    write_reg(12'h020, BLOCK_STEP, 1'b0);
    write_reg(12'h024, 0, 1'b0);
    write_reg(12'h028, BLOCK_TILES, 1'b0);
    write_reg(12'h028, 0, 1'b1);
    write_reg(12'h004, 0, 1'b1);
    write_reg(12'h012, 0, 1'b1);
    write_reg(12'h100, 0, 1'b1);
    read_reg(12'h010, data, 1'b0);
    if (data != P) begin
      fail($sformatf("PERIOD reads %0d", data));
    end
    read_reg(12'h028, data, 1'b0);
    if (data != BLOCK_TILES) begin
      fail($sformatf("BLOCK_TILES reads %0d", data));
    end

    // Load the table and read one word back
    $display("[%0t] table", $time);
    for (int w = 0; w < 8; w++) begin
      write_reg(12'h800 + 12'(4 * w), interval[w], 1'b0);
    end
    for (int c = 0; c < 4; c++) begin
      write_reg(12'h820 + 12'(4 * c), 32'(position[c]), 1'b0);
    end
    write_reg(12'h840, 32'hCAFE0123, 1'b0);
    read_reg(12'h804, data, 1'b0);
    if (data != interval[1]) begin
      fail($sformatf("table word 1 reads %0d", data));
    end
    read_reg(12'h840, data, 1'b0);
    if (data != 32'hCAFE0123) begin
      fail($sformatf("table word 16 reads 0x%08h", data));
    end

    // Inject one upset into a copy
    write_reg(12'h02C, 32'h4, 1'b0);
    read_reg(12'h00C, data, 1'b0);
    if (data != 32'h10001) begin
      fail($sformatf("UPSET_COUNT after inject 0x%05h", data));
    end
    read_reg(12'h014, data, 1'b0);
    if (data != 32'h800) begin
      fail($sformatf("LOADING after inject 0x%05h", data));
    end
    write_reg(12'h00C, 32'h10000, 1'b0);
    read_reg(12'h00C, data, 1'b0);
    if (data != 0) begin
      fail($sformatf("UPSET_COUNT after clear 0x%05h", data));
    end

    // Replace the weights with constants so that the sums are not zero
    force u_dut.wt_data = {32'h2000_1000, 32'h1000_F000, 32'hE000_0800, 32'h4000_0000};

    // Start the engine
    $display("[%0t] start", $time);
    write_reg(12'h000, 32'h1, 1'b0);
    wait_not_busy();
    read_reg(12'h004, data, 1'b0);
    $display("[%0t] STATUS after START 0x%02h", $time, data[6:0]);
    if (data[0] != 1'b1 || data[5] != 1'b0) begin
      fail("engine not running after START");
    end
    read_reg(12'h800, data, 1'b1);

    // Two tiles with a free output stream, then stalls
    $display("[%0t] two tiles", $time);
    fork
      send_tiles(2, 0);
      begin
        wait (first_output >= 0);
        $display("[%0t] psum to out_data: %0d cycles", $time, first_output - first_psum);
        if (first_output - first_psum != 4) begin
          fail("top latency is not 4 cycles");
        end
        stall_enable = 1'b1;
      end
    join
    wait_outputs(2 * 8 * LINE);
    $display("[%0t] %0d outputs, %0d commands, %0d lines solved", $time, outputs, commands, solves);

    read_reg(12'h008, data, 1'b0);
    $display("[%0t] SOLVER_CYCLES %0d", $time, data);
    if (data == 0) begin
      fail("SOLVER_CYCLES is zero");
    end

    // Power down while running, with half a tile in the channels
    $display("[%0t] power down with a partial tile", $time);
    fork
      begin
        for (int c = 0; c < 4; c++) begin
          fork
            automatic int channel = c;
            begin
              for (int i = 0; i < TILE / 2; i++) begin
                @(posedge clk);
                #1;
                in_valid[channel] = 1'b1;
                in_data[channel]  = 32'(i);
                do begin
                  @(negedge clk);
                end while (!in_ready[channel]);
              end
              @(posedge clk);
              #1;
              in_valid[channel] = 1'b0;
            end
          join_none
        end
        wait fork;
      end
    join
    pwr_iso_req = 1'b1;
    wait (pwr_iso_ack == 1'b1);
    read_reg(12'h004, data, 1'b0);
    $display("[%0t] STATUS isolated 0x%02h, outputs %0d", $time, data[6:0], outputs);
    if (data[2] != 1'b1 || data[0] != 1'b1) begin
      fail("expected ISOLATED with the engine still running");
    end
    if (in_ready != 4'h0 || out_valid) begin
      fail("ports not quiet while isolated");
    end

    // Power up and run a new take of one tile
    $display("[%0t] power up, new take", $time);
    take_lines    = 0;
    take_commands = 0;
    pwr_iso_req   = 1'b0;
    wait (pwr_iso_ack == 1'b0);
    stall_enable = 1'b0;
    send_tiles(1, 10);
    wait_outputs(3 * 8 * LINE);
    $display("[%0t] most cycles between lines of a tile: %0d", $time, line_cycles);
    if (line_cycles != 4 / LANES * LINE) begin
      fail("lines of a tile are not back to back");
    end

    // Stop
    $display("[%0t] stop", $time);
    write_reg(12'h000, 32'h2, 1'b0);
    wait_not_busy();
    read_reg(12'h004, data, 1'b0);
    if (data[0] != 1'b0) begin
      fail("engine still running after STOP");
    end

    // Reset the clk domain alone: the table is refused, then answers again
    $display("[%0t] clk-domain reset", $time);
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    read_reg(12'h804, data, 1'b1);
    read_reg(12'h004, data, 1'b0);
    if (data[1] != 1'b0 || data[2] != 1'b1) begin
      fail($sformatf("STATUS in clk reset 0x%02h", data[6:0]));
    end
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    read_reg(12'h804, data, 1'b0);
    if (data != interval[1]) begin
      fail($sformatf("table word 1 after clk reset reads %0d", data));
    end

    // Reset the pclk domain alone and read in the first cycle after it
    $display("[%0t] pclk-domain reset", $time);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
    read_reg(12'h010, data, 1'b0);
    if (data != 4) begin
      fail($sformatf("PERIOD after presetn reads %0d", data));
    end
    write_reg(12'h010, P, 1'b0);

    // Refuse a table whose intervals do not add up
    $display("[%0t] geometry error", $time);
    write_reg(12'h800, interval[0] + 1, 1'b0);
    write_reg(12'h000, 32'h1, 1'b0);
    wait_not_busy();
    read_reg(12'h004, data, 1'b0);
    if (data[5] != 1'b1 || data[0] != 1'b0) begin
      fail($sformatf("STATUS after a bad START 0x%02h", data[6:0]));
    end

    if (commands != 3 * 8 * LINE) begin
      fail($sformatf("%0d commands", commands));
    end
    if (errors == 0) begin
      $display("[%0t] PASS: %0d outputs (%0d not zero), %0d commands", $time, outputs, nonzero, commands);
    end else begin
      $display("[%0t] FAIL: %0d errors", $time, errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("[%0t] FAIL: time-out", $time);
    $finish;
  end

endmodule
