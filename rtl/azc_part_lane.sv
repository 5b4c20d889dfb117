// Complex multiply-accumulate lane

module azc_part_lane (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                load,
  input  logic [127:0]        taps,
  input  logic [63:0]         weight_word,
  output logic                result_valid,
  output logic signed [34:0]  result_i,
  output logic signed [34:0]  result_q
);

  // track the four taps through the pipeline
  logic [5:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 6'd0;
    end else begin
      stage <= {stage[4:0], load};
    end
  end

  // shift one tap a cycle into the multiplier
  logic [31:0] data_next;
  logic [31:0] data_operand;
  logic [31:0] tap_hold1;
  logic [31:0] tap_hold2;
  logic [31:0] tap_hold3;

  assign data_next = load ? taps[31:0] : tap_hold1;

  always_ff @(posedge clk) begin
    data_operand <= data_next;
    tap_hold1 <= load ? taps[63:32] : tap_hold2;
    tap_hold2 <= load ? taps[95:64] : tap_hold3;
    tap_hold3 <= taps[127:96];
  end

  // The second weight word is on the bus only in the cycle after the load,
  // so both of its weights are caught then and shifted on.
  logic [31:0] weight_next;
  logic [31:0] weight_hold_low;
  logic [31:0] weight_hold_high;

  assign weight_next = load ? weight_word[31:0] : weight_hold_low;

  always_ff @(posedge clk) begin
    if (load) begin
      weight_hold_low <= weight_word[63:32];
    end else if (stage[0]) begin
      weight_hold_low <= weight_word[31:0];
    end else begin
      weight_hold_low <= weight_hold_high;
    end
    weight_hold_high <= weight_word[63:32];
  end

  // Form the operands of a three-multiply complex product:
  // I = wI (dI + dQ) - dQ (wI + wQ) and Q = wI (dI + dQ) + dI (wQ - wI).
  logic signed [15:0] data_i;
  logic signed [15:0] data_q;
  logic signed [16:0] data_sum;
  logic signed [15:0] weight_i;
  logic signed [16:0] weight_sum;
  logic signed [16:0] weight_difference;

  assign data_i = data_operand[31:16];
  assign data_q = data_operand[15:0];

  always_ff @(posedge clk) begin
    data_sum <= $signed(data_next[31:16]) + $signed(data_next[15:0]);
    weight_i <= weight_next[31:16];
    weight_sum <= $signed(weight_next[31:16]) + $signed(weight_next[15:0]);
    weight_difference <= $signed(weight_next[15:0]) - $signed(weight_next[31:16]);
  end

  // Multiply by the upper nine and the lower eight bits of each 17-bit
  // operand separately, and add the halves in the next cycle. A full
  // product with its carry chain does not fit one cycle at the slow corner.
  logic signed [24:0] common_high;
  logic signed [24:0] common_low;
  logic signed [24:0] real_high;
  logic signed [24:0] real_low;
  logic signed [24:0] imaginary_high;
  logic signed [24:0] imaginary_low;

  always_ff @(posedge clk) begin
    common_high <= weight_i * $signed(data_sum[16:8]);
    common_low <= weight_i * $signed({1'b0, data_sum[7:0]});
    real_high <= data_q * $signed(weight_sum[16:8]);
    real_low <= data_q * $signed({1'b0, weight_sum[7:0]});
    imaginary_high <= data_i * $signed(weight_difference[16:8]);
    imaginary_low <= data_i * $signed({1'b0, weight_difference[7:0]});
  end

  // combine the halves into the complex product
  logic signed [32:0] combine_i;
  logic signed [32:0] combine_q;

  always_ff @(posedge clk) begin
    combine_i <= $signed({common_high, 8'd0}) + 33'(common_low) - $signed({real_high, 8'd0}) - 33'(real_low);
    combine_q <= $signed({common_high, 8'd0}) + 33'(common_low) + $signed({imaginary_high, 8'd0}) + 33'(imaginary_low);
  end

  // Start each sum at 512 so that the final shift by 10 rounds. The sum
  // needs 35 bits: four products of -32768 by -32768 in Q reach 2^33.
  logic signed [34:0] partial_i;
  logic signed [34:0] partial_q;
  logic signed [34:0] base_i;
  logic signed [34:0] base_q;

  assign base_i = stage[2] ? 35'sd512 : partial_i;
  assign base_q = stage[2] ? 35'sd512 : partial_q;

  // A ripple adder and the saturation behind it miss the clock at the slow
  // corner, so the sums use a parallel-prefix adder.
  azc_part_adder #(.WIDTH(35)) u_add_i (
    .a  (base_i),
    .b  (35'(combine_i)),
    .sum(result_i)
  );

  azc_part_adder #(.WIDTH(35)) u_add_q (
    .a  (base_q),
    .b  (35'(combine_q)),
    .sum(result_q)
  );

  always_ff @(posedge clk) begin
    partial_i <= result_i;
    partial_q <= result_q;
  end

  // hand over the sum in the cycle that adds the fourth tap
  assign result_valid = stage[5];

endmodule
