// Inverse of the phase gain

module azc_solver_inverse (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               gain_valid,
  input  logic signed [17:0] gain_i,
  input  logic signed [17:0] gain_q,

  output logic               recip_issue,
  output logic [35:0]        recip_value,
  input  logic               recip_zero,
  input  logic [16:0]        recip_mantissa,
  input  logic [5:0]         recip_exponent,

  output logic               inverse_valid,
  output logic signed [17:0] inverse_i,
  output logic signed [17:0] inverse_q
);

  // Sequence after the gain arrives
  logic signed [17:0] gain_held_i;
  logic signed [17:0] gain_held_q;
  logic [10:0]        sequence_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_bits <= '0;
    end else begin
      sequence_bits <= {sequence_bits[9:0], gain_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (gain_valid) begin
      gain_held_i <= gain_i;
      gain_held_q <= gain_q;
    end
  end

  // Real multiplier; the negation of the second output product is applied to its operand
  logic               multiply;
  logic signed [18:0] operand_a;
  logic signed [17:0] operand_b;
  logic signed [36:0] product;
  logic [16:0]        mantissa_held;

  always_comb begin
    multiply  = sequence_bits[0] | sequence_bits[1] | sequence_bits[7] | sequence_bits[8];
    operand_a = sequence_bits[1] ? 19'(gain_held_q) : (sequence_bits[8] ? -19'(gain_held_q) : 19'(gain_held_i));
    if (sequence_bits[7]) begin
      operand_b = $signed({1'b0, recip_mantissa});
    end else if (sequence_bits[8]) begin
      operand_b = $signed({1'b0, mantissa_held});
    end else begin
      operand_b = operand_a[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (multiply) begin
      product <= operand_a * operand_b;
    end
  end

  // Squared magnitude
  logic [35:0] power;

  always_ff @(posedge clk) begin
    if (sequence_bits[1]) begin
      power <= 36'(product);
    end else if (sequence_bits[2]) begin
      power <= power + 36'(product);
    end
  end

  assign recip_issue = sequence_bits[3];
  assign recip_value = power;

  // Scale by 2^(10 - n), round half up, saturate; the rounding bias is added a cycle ahead of the shift
  logic [5:0]         exponent_held;
  logic               zero_held;
  logic [5:0]         right;
  logic signed [37:0] biased;
  logic signed [46:0] scaled;
  logic signed [17:0] scaled_saturated;

  assign right = exponent_held - 6'd10;

  always_ff @(posedge clk) begin
    if (sequence_bits[7]) begin
      mantissa_held <= recip_mantissa;
      exponent_held <= recip_exponent;
      zero_held     <= recip_zero;
    end
    if (sequence_bits[8] | sequence_bits[9]) begin
      if (exponent_held > 6'd10) begin
        biased <= 38'(product) + (38'sd1 <<< (right - 6'd1));
      end else begin
        biased <= 38'(product);
      end
    end
  end

  always_comb begin
    if (exponent_held >= 6'd10) begin
      scaled = 47'(biased >>> right);
    end else begin
      scaled = 47'(biased) <<< (6'd10 - exponent_held);
    end
    if (zero_held) begin
      scaled_saturated = '0;
    end else if (scaled > 47'sd131071) begin
      scaled_saturated = 18'sd131071;
    end else if (scaled < -47'sd131072) begin
      scaled_saturated = -18'sd131072;
    end else begin
      scaled_saturated = scaled[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_bits[9]) begin
      inverse_i <= scaled_saturated;
    end
    if (sequence_bits[10]) begin
      inverse_q <= scaled_saturated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_valid <= 1'b0;
    end else begin
      inverse_valid <= sequence_bits[10];
    end
  end

endmodule
