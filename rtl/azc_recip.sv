// Reciprocal support: normalizer, seed table and rounding shifter

// A value v with its leading one at bit e is normalized to v * 2^(16-e) (17 bits, floor). A product x is
// scaled to x * 2^(10-e), rounded half up and saturated to 18 bits.
module azc_recip (
  input  logic [35:0]        value,
  output logic [5:0]         leading,
  output logic               zero,
  output logic [16:0]        normalized,

  input  logic signed [39:0] product,
  input  logic [5:0]         exponent,
  output logic signed [17:0] shifted,

  input  logic [16:0]        normal,
  output logic [9:0]         seed
);

  // Seed table: 1/x at the middle of each of 64 intervals of [1, 2), 10 fraction bits
  always_comb begin
    logic [9:0] table_value [64];
    for (int index = 0; index < 64; index++) begin
      table_value[index] = 10'((2 * 1024 * 128 + 129 + 2 * index) / (2 * (129 + 2 * index)));
    end
    seed = table_value[normal[15:10]];
  end

  // Highest set bit of a 64-bit word, as a tree of halves
  function automatic logic [5:0] highest(input logic [63:0] word);
    logic [31:0] half32;
    logic [15:0] half16;
    logic [7:0]  half8;
    logic [3:0]  half4;
    logic [1:0]  half2;
    logic [5:0]  position;
    position[5] = |word[63:32];
    half32      = position[5] ? word[63:32] : word[31:0];
    position[4] = |half32[31:16];
    half16      = position[4] ? half32[31:16] : half32[15:0];
    position[3] = |half16[15:8];
    half8       = position[3] ? half16[15:8] : half16[7:0];
    position[2] = |half8[7:4];
    half4       = position[2] ? half8[7:4] : half8[3:0];
    position[1] = |half4[3:2];
    half2       = position[1] ? half4[3:2] : half4[1:0];
    position[0] = half2[1];
    return position;
  endfunction

  // Normalize by shifting the leading one to bit 35
  logic [35:0] justified;

  assign leading    = highest({28'd0, value});
  assign zero       = value == 36'd0;
  assign justified  = value << (6'd35 - leading);
  assign normalized = justified[35:19];

  // Round x * 2^11 / 2^e to half an LSB, then halve; a result beyond 18 bits saturates. The highest bit that
  // differs from the sign tells the size of the result before the shift.
  logic signed [50:0] scaled;
  logic [5:0]         size;
  logic signed [50:0] moved;
  logic signed [19:0] halved;
  logic               too_large;

  assign scaled    = {product, 11'd0};
  assign size      = highest({13'd0, scaled ^ {51{scaled[50]}}});
  assign moved     = scaled >>> exponent;
  assign halved    = (20'(moved) + 20'sd1) >>> 1;
  assign too_large = 7'(size) >= 7'(exponent) + 7'd18 || halved[18] != halved[17];

  always_comb begin
    if (!too_large) begin
      shifted = halved[17:0];
    end else if (product[39]) begin
      shifted = -18'sd131072;
    end else begin
      shifted = 18'sd131071;
    end
  end

endmodule
