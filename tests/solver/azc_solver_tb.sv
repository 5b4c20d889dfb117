// Weight solver testbench

module azc_solver_tb;

  localparam int MAX_WORDS = 65536;
  localparam int CYCLE_LIMIT = 2047;
  localparam int RESET_CYCLES = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [3:0]   period;
  logic [17:0]  loading;
  logic [15:0]  delay;
  logic [15:0]  pulse_len;
  logic [127:0] intervals;
  logic [63:0]  positions;
  logic         bank;
  logic         busy;
  logic         done;
  logic [10:0]  cycles;
  logic         wt_valid;
  logic         wt_bank;
  logic [6:0]   wt_addr;
  logic [127:0] wt_data;

  azc_solver dut (.*);

  always #5 clk = ~clk;

  logic [31:0] words [MAX_WORDS];
  logic [31:0] expected [128][4];
  int          written [128];
  int          errors;
  int          case_errors;
  int          columns;
  int          cursor;
  int          worst_cycles;

  // Check every weight write against the model
  always @(posedge clk) begin
    if (wt_valid) begin
      if (wt_bank !== bank) begin
        $display("  write to bank %0d, expected %0d", wt_bank, bank);
        case_errors++;
      end
      if (int'(wt_addr) >= columns) begin
        $display("  write outside the line: address %0d", wt_addr);
        case_errors++;
      end else begin
        written[wt_addr]++;
        for (int c = 0; c < 4; c++) begin
          if (wt_data[32*c +: 32] !== expected[wt_addr][c]) begin
            if (case_errors < 12) begin
              $display("  phase %0d tap %0d channel %0d: got %08x expected %08x",
                       wt_addr >> 2, wt_addr & 3, c, wt_data[32*c +: 32], expected[wt_addr][c]);
            end
            case_errors++;
          end
        end
      end
    end
  end

  // Start a line, reset the solver after some cycles, and check that it stays idle in and after the reset
  task automatic abort_line(input int run_cycles);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (run_cycles) @(negedge clk);
    if (!busy) begin
      $display("  not busy %0d cycles into the line", run_cycles);
      errors++;
    end
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      if (busy !== 1'b0 || done !== 1'b0 || wt_valid !== 1'b0 || cycles !== 11'd0) begin
        $display("  outputs in reset: busy %b done %b wt_valid %b cycles %0d", busy, done, wt_valid, cycles);
        errors++;
      end
    end
    rst_n = 1'b1;
    $display("solver: line reset after %0d cycles", run_cycles);
  endtask

  initial begin
    string path;
    string name;
    int    names_file;
    int    cases;
    int    elapsed;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("SOLVER FAIL: no +vectors argument");
      $finish;
    end
    $readmemh({path, "/cases.hex"}, words);
    names_file = $fopen({path, "/names.txt"}, "r");
    if (names_file == 0 || words[0] === 'x || words[0] == 0) begin
      $display("SOLVER FAIL: cannot read the vectors in %s", path);
      $finish;
    end
    cases = int'(words[0]);
    cursor = 1;
    errors = 0;
    worst_cycles = 0;

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int n = 0; n < cases; n++) begin
      void'($fgets(name, names_file));
      name = name.substr(0, name.len() - 2);
      period    = 4'(words[cursor]);
      loading   = 18'(words[cursor + 1]);
      delay     = 16'(words[cursor + 2]);
      pulse_len = 16'(words[cursor + 3]);
      for (int g = 0; g < 8; g++) intervals[16*g +: 16] = 16'(words[cursor + 4 + g]);
      for (int c = 0; c < 4; c++) positions[16*c +: 16] = 16'(words[cursor + 12 + c]);
      bank = words[cursor + 16][0];
      cursor += 17;
      columns = 16 * int'(period);
      for (int column = 0; column < 128; column++) written[column] = 0;
      for (int column = 0; column < columns; column++) begin
        for (int c = 0; c < 4; c++) expected[words[cursor]][c] = words[cursor + 1 + c];
        cursor += 5;
      end
      case_errors = 0;

      // Reset the line in the factor program and in the window stream, and start again in the first cycle
      // after the reset
      if (n == 0) @(negedge clk);
      if (n == 1 || n == 3) begin
        abort_line(n == 1 ? 60 : 900);
        for (int column = 0; column < 128; column++) written[column] = 0;
      end

      // Start on the done cycle of the previous line, or up to two cycles later
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      elapsed = 0;
      while (!done && elapsed < 4000) begin
        @(negedge clk);
        elapsed++;
      end
      if (!done) begin
        $display("  no done after %0d cycles", elapsed);
        case_errors++;
      end
      for (int column = 0; column < columns; column++) begin
        if (written[column] != 1) begin
          if (case_errors < 12) $display("  column %0d written %0d times", column, written[column]);
          case_errors++;
        end
      end
      if (int'(cycles) != elapsed + 1) begin
        $display("  cycles reads %0d, the line took %0d", cycles, elapsed + 1);
        case_errors++;
      end
      if (int'(period) == 8 && elapsed + 1 > CYCLE_LIMIT) begin
        $display("  %0d cycles exceed the budget of %0d", elapsed + 1, CYCLE_LIMIT);
        case_errors++;
      end

      // No write or done may follow the done of the line
      repeat (3) begin
        @(negedge clk);
        if (wt_valid || done || busy) begin
          $display("  activity after done: busy %b done %b wt_valid %b", busy, done, wt_valid);
          case_errors++;
        end
      end
      if (int'(cycles) > worst_cycles) worst_cycles = int'(cycles);
      $display("solver: case %s P=%0d cycles=%0d errors=%0d", name, period, cycles, case_errors);
      errors += case_errors;
      repeat (n % 3) @(negedge clk);
    end

    $display("solver: worst line %0d cycles", worst_cycles);
    if (errors == 0) begin
      $display("SOLVER PASS");
    end else begin
      $display("SOLVER FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
