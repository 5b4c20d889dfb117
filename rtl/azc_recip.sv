// Pipelined reciprocal

module azc_recip #(
  parameter int TAG_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                issue,
  input  logic [35:0]         value,
  input  logic [TAG_BITS-1:0] tag,

  output logic                result_valid,
  output logic [TAG_BITS-1:0] result_tag,
  output logic                result_zero,
  output logic [16:0]         mantissa,
  output logic [5:0]          exponent,
  output logic [17:0]         inverse
);

  // Seed table: 1/x at the middle of each of 64 intervals of [1, 2), 10 fraction bits
  function automatic logic [63:0][9:0] seed_table();
    logic [63:0][9:0] table_value;
    for (int index = 0; index < 64; index++) begin
      table_value[index] = 10'((2 * 1024 * 128 + 129 + 2 * index) / (2 * (129 + 2 * index)));
    end
    return table_value;
  endfunction

  localparam logic [63:0][9:0] SEED = seed_table();

  // Input register
  logic [35:0]         stage0_value;
  logic                stage0_valid;
  logic [TAG_BITS-1:0] stage0_tag;

  always_ff @(posedge clk) begin
    stage0_value <= value;
    stage0_tag   <= tag;
  end

  // Normalize and look up the seed
  logic [5:0]  leading;
  logic [35:0] shifted;
  logic [16:0] stage1_normal;
  logic [9:0]  stage1_seed;
  logic [5:0]  stage1_exponent;
  logic        stage1_zero;
  logic        stage1_valid;
  logic [TAG_BITS-1:0] stage1_tag;

  always_comb begin
    leading = 6'd0;
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      if (stage0_value[bit_index]) begin
        leading = 6'(bit_index);
      end
    end
    shifted = stage0_value << (6'd35 - leading);
  end

  always_ff @(posedge clk) begin
    stage1_normal   <= shifted[35:19];
    stage1_seed     <= SEED[shifted[34:29]];
    stage1_exponent <= leading;
    stage1_zero     <= stage0_value == 36'd0;
    stage1_tag      <= stage0_tag;
  end

  // Newton step: error term 2 - x * seed
  logic [26:0] product;
  logic [16:0] stage2_error;
  logic [9:0]  stage2_seed;
  logic [5:0]  stage2_exponent;
  logic        stage2_zero;
  logic        stage2_valid;
  logic [TAG_BITS-1:0] stage2_tag;

  assign product = stage1_normal * stage1_seed;

  always_ff @(posedge clk) begin
    stage2_error    <= 17'((28'h800_0000 - 28'(product)) >> 10);
    stage2_seed     <= stage1_seed;
    stage2_exponent <= stage1_exponent;
    stage2_zero     <= stage1_zero;
    stage2_tag      <= stage1_tag;
  end

  // Newton step: seed * error, rounded to the mantissa
  logic [26:0] refined;
  logic [16:0] stage3_mantissa;
  logic [5:0]  stage3_exponent;
  logic        stage3_zero;
  logic        stage3_valid;
  logic [TAG_BITS-1:0] stage3_tag;

  assign refined = stage2_seed * stage2_error;

  always_ff @(posedge clk) begin
    stage3_mantissa <= 17'((refined + 27'd512) >> 10);
    stage3_exponent <= stage2_exponent;
    stage3_zero     <= stage2_zero;
    stage3_tag      <= stage2_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage0_valid <= issue;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // Pivot inverse in the solver format: mantissa * 2^(10 - n), rounded, saturated to 0 .. 2^17 - 1
  logic [27:0] scaled;
  logic [5:0]  right;

  always_comb begin
    right  = stage3_exponent - 6'd10;
    scaled = 28'(stage3_mantissa) << 10;
    if (stage3_exponent >= 6'd10) begin
      scaled = (28'(stage3_mantissa) + ((28'd1 << right) >> 1)) >> right;
    end else begin
      scaled = 28'(stage3_mantissa) << (6'd10 - stage3_exponent);
    end
    if (stage3_zero) begin
      inverse = 18'd0;
    end else if (scaled > 28'd131071) begin
      inverse = 18'd131071;
    end else begin
      inverse = scaled[17:0];
    end
  end

  assign result_valid = stage3_valid;
  assign result_tag   = stage3_tag;
  assign result_zero  = stage3_zero;
  assign mantissa     = stage3_mantissa;
  assign exponent     = stage3_exponent;

endmodule
