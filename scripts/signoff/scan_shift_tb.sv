// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int  CHAINS = 1,
  parameter int  LIMIT = 16,
  parameter real PERIOD = 40.0,
  parameter int  SEED = 1
);

  localparam int MARGIN = 8;
  localparam int HISTORY = 8 * (LIMIT + MARGIN);

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clock = !clock;

  // Design under test, generated from the netlist's ports
  `include "scan_dut.svh"

  // Every bit shifted in, by shift cycle
  logic [CHAINS-1:0] shifted [HISTORY];
  int                shift = 0;
  logic [CHAINS-1:0] sampled;

  // Drive at the falling edge, sample the output before the rising edge moves it
  task automatic shift_bits(input logic [CHAINS-1:0] bits);
    @(negedge clock);
    scan_in = bits;
    shifted[shift] = bits;
    @(posedge clock);
    sampled = scan_out;
    shift++;
  endtask

  int     length [CHAINS];
  logic   inverted [CHAINS];
  int     mismatches [CHAINS];
  int     compared [CHAINS];
  int     errors = 0;
  string  pattern;

  task automatic compare();
    for (int c = 0; c < CHAINS; c++) begin
      logic expected;
      if (length[c] < 0 || shift - 1 - length[c] < 0) continue;
      expected = shifted[shift - 1 - length[c]][c] ^ inverted[c];
      compared[c]++;
      if (sampled[c] !== expected) begin
        mismatches[c]++;
        if (mismatches[c] <= 3)
          $display("scan_shift: chain %0d, %s pattern, shift %0d: scan_out %b, expected %b", c, pattern, shift - 1,
                   sampled[c], expected);
      end
    end
  endtask

  initial begin
    logic [CHAINS-1:0] baseline;
    logic [CHAINS-1:0] random_bits;
    int                seed;
    int                longest;

    $display("scan_shift: %0d chains, at most %0d registers each, %0.1f ns shift clock", CHAINS, LIMIT, PERIOD);

    // Fill every chain with zeros. The flops start unknown, so every output
    // turns known once the zeros have passed its whole chain.
    $display("scan_shift: shifting zeros in until every output is known, at most %0d", LIMIT + MARGIN);
    $fflush;
    begin
      int settled;
      settled = 0;
      for (int t = 0; t < LIMIT + MARGIN && settled < MARGIN; t++) begin
        shift_bits('0);
        settled = $isunknown(sampled) ? 0 : settled + 1;
      end
    end
    baseline = sampled;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
      inverted[c] = baseline[c];
      if ($isunknown(baseline[c])) begin
        $display("scan_shift: chain %0d: scan_out is %b after %0d zeros, so the chain does not flush", c, baseline[c],
                 shift);
        errors++;
      end
    end

    // Shift one 1 through and time its arrival at each output
    $display("scan_shift: timing a single 1 through each chain");
    $fflush;
    shift_bits('1);
    begin
      int start;
      start = shift - 1;
      for (int t = 0; t <= LIMIT + MARGIN; t++) begin
        int waiting;
        waiting = 0;
        for (int c = 0; c < CHAINS; c++) begin
          if (length[c] < 0 && !$isunknown(baseline[c]) && sampled[c] === !baseline[c]) length[c] = shift - 1 - start;
          if (length[c] < 0 && !$isunknown(baseline[c])) waiting++;
        end
        if (waiting == 0) break;
        shift_bits('0);
      end
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0) begin
        if (!$isunknown(baseline[c])) begin
          $display("scan_shift: chain %0d: a bit shifted into scan_in[%0d] never reached scan_out[%0d] in %0d shifts,\
 so scan_in[%0d] is not connected to scan_out[%0d] (scan_out stayed %b)", c, c, c, LIMIT + MARGIN, c, c, sampled[c]);
          errors++;
        end
      end else begin
        if (inverted[c]) $display("scan_shift: chain %0d: %0d registers from scan_in[%0d] to scan_out[%0d], inverting", c,
                                  length[c], c, c);
        else $display("scan_shift: chain %0d: %0d registers from scan_in[%0d] to scan_out[%0d]", c, length[c], c, c);
        if (length[c] > longest) longest = length[c];
      end
    end

    // Shift 1010 and a random pattern through every connected chain
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      compared[c] = 0;
    end
    pattern = "1010";
    $display("scan_shift: shifting 1010 and then a random pattern, %0d bits each", 2 * (longest + MARGIN));
    $fflush;
    for (int t = 0; t < 2 * (longest + MARGIN); t++) begin
      shift_bits(t % 2 ? '0 : '1);
      compare();
    end
    pattern = "random";
    seed = SEED;
    for (int t = 0; t < 2 * (longest + MARGIN); t++) begin
      for (int c = 0; c < CHAINS; c++) random_bits[c] = $random(seed);
      shift_bits(random_bits);
      compare();
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0) continue;
      $display("scan_shift: chain %0d: %0d bits compared, %0d mismatches", c, compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] < 2 * length[c]) errors++;
    end

    if (errors == 0) $display("PASS scan_shift: %0d chains shift 1010 and a random pattern", CHAINS);
    else $display("FAIL scan_shift: %0d of %0d chains fail", errors, CHAINS);
    $finish;
  end

endmodule
