// Parallel-prefix adder

module azc_part_adder #(
  parameter int WIDTH = 35
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  // Sklansky tree: at each level the upper half of every group takes the carry of its lower half.
  // Each merge is a module of its own, because synthesis otherwise folds the tree back into a
  // ripple chain, which is smaller but misses the clock.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int LOWER = ((i >> (level + 1)) << (level + 1)) + (1 << level) - 1;
      if (((i >> level) & 1) == 1) begin : g_merge
        azc_part_prefix u_merge (
          .upper_generate  (generate_bits[level][i]),
          .upper_propagate (propagate_bits[level][i]),
          .lower_generate  (generate_bits[level][LOWER]),
          .lower_propagate (propagate_bits[level][LOWER]),
          .merged_generate (generate_bits[level+1][i]),
          .merged_propagate(propagate_bits[level+1][i])
        );
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
