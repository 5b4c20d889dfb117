// Partition unit testbench

module azc_part_tb;

  parameter int LANES = 2;
  localparam int SPACING = 4 / LANES;
  localparam int TILES = 4;
  localparam int READ_DELAY = 2;
  localparam int PSUM_DELAY = 11;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = 32'd0;
  logic        in_ready;
  logic        seq_valid = 1'b0;
  logic [2:0]  seq_bin = 3'd0;
  logic [7:0]  seq_tap = 8'd0;
  logic [4:0]  seq_phase = 5'd0;
  logic        seq_tbank = 1'b0;
  logic        seq_wbank = 1'b0;
  logic        seq_fresh = 1'b0;
  logic        seq_last = 1'b0;
  logic        wt_valid = 1'b0;
  logic        wt_bank = 1'b0;
  logic [6:0]  wt_addr = 7'd0;
  logic [31:0] wt_data = 32'd0;
  logic [1:0]  tile_full;
  logic        psum_valid;
  logic [47:0] psum_data;
  logic [1:0]  scan_out;

  always #5 clk = ~clk;

  azc_part #(
    .LANES (LANES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .seq_valid  (seq_valid),
    .seq_bin    (seq_bin),
    .seq_tap    (seq_tap),
    .seq_phase  (seq_phase),
    .seq_tbank  (seq_tbank),
    .seq_wbank  (seq_wbank),
    .seq_fresh  (seq_fresh),
    .seq_last   (seq_last),
    .wt_valid   (wt_valid),
    .wt_bank    (wt_bank),
    .wt_addr    (wt_addr),
    .wt_data    (wt_data),
    .tile_full  (tile_full),
    .psum_valid (psum_valid),
    .psum_data  (psum_data),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out)
  );

  // reference state
  logic [31:0] tiles [TILES][8][128];
  logic [31:0] history [8][3];
  logic [31:0] weights [2][32][4];

  typedef struct {
    int          due;
    logic [47:0] data;
  } psum_entry_t;

  typedef struct {
    int         due;
    logic       bank;
    logic [8:0] address;
  } read_entry_t;

  logic [47:0] issued_psum [$];
  bit          issued_read [$];
  read_entry_t issued_word [$];
  psum_entry_t psum_queue [$];
  read_entry_t read_queue [$];

  int  cycle = 0;
  int  errors = 0;
  int  checked = 0;
  int  saturated = 0;
  int  corner = 0;
  int  reads = 0;
  bit  abort = 1'b0;
  bit  inject = 1'b0;
  bit  skip = 1'b0;

  // draw a sample or weight, often at full scale
  function automatic logic [15:0] draw();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice == 0) begin
      return 16'h8000;
    end
    if (choice == 1) begin
      return 16'h7fff;
    end
    return 16'($urandom);
  endfunction

  // compute the partial sum of one command
  function automatic logic [47:0] reference(int tile, int bin, int tap, int phase, int bank, bit fresh);
    longint sum_i;
    longint sum_q;
    longint round_i;
    longint round_q;
    logic [31:0] sample;
    logic [31:0] weight;
    longint data_i;
    longint data_q;
    longint weight_i;
    longint weight_q;
    sum_i = 512;
    sum_q = 512;
    for (int k = 0; k < 4; k++) begin
      if (tap + k >= 0) begin
        sample = tiles[tile][bin][tap + k];
      end else if (fresh) begin
        sample = 32'd0;
      end else begin
        sample = history[bin][tap + k + 3];
      end
      weight = weights[bank][phase][k];
      data_i = longint'($signed(sample[31:16]));
      data_q = longint'($signed(sample[15:0]));
      weight_i = longint'($signed(weight[31:16]));
      weight_q = longint'($signed(weight[15:0]));
      sum_i += data_i * weight_i - data_q * weight_q;
      sum_q += data_i * weight_q + data_q * weight_i;
    end
    if (sum_q >= 64'sd8589934592) begin
      corner++;
    end
    round_i = sum_i >>> 10;
    round_q = sum_q >>> 10;
    if (round_i > 8388607 || round_i < -8388608 || round_q > 8388607 || round_q < -8388608) begin
      saturated++;
    end
    if (round_i > 8388607) round_i = 8388607;
    if (round_i < -8388608) round_i = -8388608;
    if (round_q > 8388607) round_q = 8388607;
    if (round_q < -8388608) round_q = -8388608;
    return {round_i[23:0], round_q[23:0]};
  endfunction

  // fill the tiles of a take
  task automatic make_tiles(int count);
    for (int t = 0; t < count; t++) begin
      for (int r = 0; r < 8; r++) begin
        for (int p = 0; p < 128; p++) begin
          tiles[t][r][p] = {draw(), draw()};
          if (t == 1 && r == 3) begin
            tiles[t][r][p] = 32'h80008000;
          end
        end
      end
    end
  endtask

  // Drive inputs on the falling edge so that they never race the rising
  // edge at which the partition and the checker sample them.
  task automatic feed(int count);
    int index;
    bit accepted;
    index = 0;
    accepted = 1'b0;
    while (index < count * 1024 && !abort) begin
      @(negedge clk);
      if (accepted) begin
        index++;
      end
      if (index < count * 1024 && (in_valid || $urandom_range(0, 4) != 0)) begin
        in_valid = 1'b1;
        in_data = tiles[index / 1024][index % 8][(index % 1024) / 8];
      end else begin
        in_valid = 1'b0;
      end
      accepted = in_valid && in_ready;
    end
    if (!abort) begin
      @(negedge clk);
      in_valid = 1'b0;
    end
  endtask

  // write the table of a line into one weight bank
  function automatic void make_weights(int bank, int line);
    for (int f = 0; f < 32; f++) begin
      for (int k = 0; k < 4; k++) begin
        weights[bank][f][k] = {draw(), draw()};
        if (line == 11 && f == 0) begin
          weights[bank][f][k] = 32'h80008000;
        end
      end
    end
  endfunction

  // issue the commands of every line with the next table written alongside
  task automatic schedule(int count);
    int tap;
    int step;
    int gap;
    int pending;
    int top;
    int line;
    int bank;
    int phase;
    bit fresh;
    make_weights(0, 0);
    for (int a = 0; a < 128; a++) begin
      @(negedge clk);
      wt_valid = 1'b1;
      wt_bank = 1'b0;
      wt_addr = 7'(a);
      wt_data = weights[0][a / 4][a % 4];
    end
    @(negedge clk);
    wt_valid = 1'b0;
    for (int t = 0; t < count && !abort; t++) begin
      while (!tile_full[t % 2] && !abort) begin
        @(negedge clk);
      end
      fresh = (t % 2 == 0);
      for (int r = 0; r < 8 && !abort; r++) begin
        line = 8 * t + r;
        bank = line % 2;
        make_weights(1 - bank, line + 1);
        pending = 0;
        tap = -3;
        top = 0;
        gap = 0;
        for (int n = 0; n < 512 && !abort; ) begin
          @(negedge clk);
          seq_valid = 1'b0;
          wt_valid = 1'b0;
          gap++;
          if (pending < 128 && n > 0 && n < 480 && $urandom_range(0, 1) == 1) begin
            wt_valid = 1'b1;
            wt_bank = 1'(1 - bank);
            wt_addr = 7'(pending);
            wt_data = weights[1 - bank][pending / 4][pending % 4];
            pending++;
          end
          if (gap >= SPACING && $urandom_range(0, 4) != 0) begin
            if (n > 0 && r == 5) begin
              step = (tap < 124) ? 1 : 0;
              tap += step;
            end else if (n > 0 && r == 6 && tap <= 122 && $urandom_range(0, 7) == 0) begin
              step = 2;
              tap += step;
            end else if (n > 0) begin
              step = (127 - (tap + 3) >= 511 - n + 1) ? 1 : ($urandom_range(0, 511 - n) < 127 - (tap + 3) ? 1 : 0);
              tap += step;
            end
            if (skip && line == 1 && n == 100) begin
              tap += (tap % 2 == 0) ? 3 : 4;
            end
            phase = $urandom_range(0, 31);
            seq_valid = 1'b1;
            seq_bin = 3'(r);
            seq_tap = 8'(tap);
            seq_phase = 5'(phase);
            seq_tbank = 1'(t % 2);
            seq_wbank = 1'(bank);
            seq_fresh = fresh;
            seq_last = (r == 7) && (n == 511);
            issued_psum.push_back(reference(t, r, tap, phase, bank, fresh));
            issued_read.push_back(n == 0 || (tap + 3) / 2 != top);
            top = (tap + 3) / 2;
            issued_word.push_back('{0, 1'(t % 2), 9'({r[2:0], 6'((tap + 3) / 2)})});
            gap = 0;
            n++;
          end
        end
        if (!abort && pending != 128) begin
          $display("ERROR: line %0d wrote only %0d weights", line, pending);
          errors++;
        end
        for (int p = 0; p < 3; p++) begin
          history[r][p] = tiles[t][r][125 + p];
        end
      end
    end
    @(negedge clk);
    seq_valid = 1'b0;
    wt_valid = 1'b0;
  endtask

  // check outputs, reads and ready every cycle
  int fill_count = 0;
  logic reset_seen = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_seen <= !rst_n;
    if (!rst_n) begin
      psum_queue.delete();
      read_queue.delete();
      issued_psum.delete();
      issued_read.delete();
      issued_word.delete();
      if (reset_seen && (in_ready || tile_full != 2'b00 || psum_valid)) begin
        $display("ERROR: cycle %0d: outputs active in reset", cycle);
        errors++;
      end
    end else begin
      if (seq_valid) begin
        psum_queue.push_back('{cycle + PSUM_DELAY, issued_psum.pop_front() ^ {47'd0, inject}});
        if (issued_read.pop_front()) begin
          read_queue.push_back('{cycle + READ_DELAY, issued_word[0].bank, issued_word[0].address});
        end
        void'(issued_word.pop_front());
      end
      if (in_ready && tile_full[(fill_count / 1024) % 2]) begin
        $display("ERROR: cycle %0d: ready while bank %0d is full", cycle, (fill_count / 1024) % 2);
        errors++;
      end
      if (in_valid && in_ready) begin
        fill_count <= fill_count + 1;
      end
      if (psum_queue.size() > 0 && psum_queue[0].due == cycle) begin
        if (!psum_valid || psum_data != psum_queue[0].data) begin
          $display("ERROR: cycle %0d: psum valid %0d data %h, expected %h", cycle, psum_valid, psum_data, psum_queue[0].data);
          errors++;
        end
        void'(psum_queue.pop_front());
        checked++;
      end else if (psum_valid) begin
        $display("ERROR: cycle %0d: unexpected psum", cycle);
        errors++;
      end
      if (read_queue.size() > 0 && read_queue[0].due == cycle) begin
        if (read_queue[0].bank == 1'b0 ? !(dut.tile0_read && dut.tile0_address == read_queue[0].address) : !(dut.tile1_read && dut.tile1_address == read_queue[0].address)) begin
          $display("ERROR: cycle %0d: tile read of word %h missing", cycle, read_queue[0].address);
          errors++;
        end
        void'(read_queue.pop_front());
        reads++;
      end else if (dut.tile0_read || dut.tile1_read) begin
        $display("ERROR: cycle %0d: unexpected tile read", cycle);
        errors++;
      end
    end
    if (errors > 10) begin
      $fatal(1, "FAIL: too many errors");
    end
  end

  // run one take, optionally cut short by a reset
  task automatic take(int count, int cut);
    make_tiles(count);
    abort = 1'b0;
    fill_count = 0;
    if (cut > 0) begin
      fork
        feed(count);
        schedule(count);
        begin
          repeat (cut) @(negedge clk);
          rst_n = 1'b0;
          abort = 1'b1;
        end
      join
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
    end else begin
      fork
        feed(count);
        schedule(count);
      join
      repeat (PSUM_DELAY + 2) @(posedge clk);
    end
  endtask

  initial begin
    if ($test$plusargs("inject")) begin
      inject = 1'b1;
    end
    if ($test$plusargs("skip")) begin
      skip = 1'b1;
    end
    $display("partition unit test, LANES = %0d", LANES);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    $display("take of %0d tiles", TILES);
    take(TILES, 0);
    $display("  %0d partial sums checked, %0d saturated, %0d at 2^33, %0d tile reads", checked, saturated, corner, reads);

    $display("take cut by a reset in mid-traffic");
    take(2, 3000);
    take(2, 0);
    $display("  %0d partial sums checked in all", checked);

    if (psum_queue.size() != 0 || read_queue.size() != 0) begin
      $display("ERROR: %0d partial sums and %0d reads outstanding", psum_queue.size(), read_queue.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("latency from tile read to psum_valid: %0d cycles", PSUM_DELAY - READ_DELAY);
    $display("latency from seq_valid to psum_valid: %0d cycles", PSUM_DELAY);
    $display("PASS");
    $finish;
  end

endmodule
