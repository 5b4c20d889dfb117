// Complex multiply-accumulate unit

module azc_cmac #(
  parameter int ACCUMULATORS = 1,
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                issue,
  input  logic signed [17:0]  coef_i,
  input  logic signed [17:0]  coef_q,
  input  logic                coef_conj,
  input  logic signed [17:0]  data_i,
  input  logic signed [17:0]  data_q,
  input  logic                negate,
  input  logic                first,
  input  logic signed [17:0]  init_i,
  input  logic signed [17:0]  init_q,
  input  logic                init_negate,
  input  logic [1:0]          accumulator,
  input  logic [1:0]          shift,
  input  logic                narrow,
  input  logic [TAG_BITS-1:0] tag,

  output logic                result_valid,
  output logic signed [17:0]  result_i,
  output logic signed [17:0]  result_q,
  output logic [TAG_BITS-1:0] result_tag
);

  // Operand stage: Gauss pre-adds k1 = c_i (x_i + x_q), k2 = x_i (c_q - c_i), k3 = x_q (c_i + c_q), with c_q negated for the conjugate
  logic signed [19:0] coef_q_term;
  logic               coef_q_carry;
  logic signed [17:0] stage1_coef_i;
  logic signed [17:0] stage1_data_i;
  logic signed [17:0] stage1_data_q;
  logic signed [18:0] stage1_data_sum;
  logic signed [19:0] stage1_coef_diff;
  logic signed [19:0] stage1_coef_sum;
  logic               stage1_valid;
  logic               stage1_negate;
  logic               stage1_first;
  logic signed [17:0] stage1_init_i;
  logic signed [17:0] stage1_init_q;
  logic               stage1_init_negate;
  logic [1:0]         stage1_accumulator;
  logic [1:0]         stage1_shift;
  logic               stage1_narrow;
  logic [TAG_BITS-1:0] stage1_tag;

  assign coef_q_term  = coef_conj ? ~20'(coef_q) : 20'(coef_q);
  assign coef_q_carry = coef_conj;

  always_ff @(posedge clk) begin
    stage1_coef_i    <= coef_i;
    stage1_data_i    <= data_i;
    stage1_data_q    <= data_q;
    stage1_data_sum  <= 19'(data_i) + 19'(data_q);
    stage1_coef_diff <= coef_q_term + ~20'(coef_i) + 20'(coef_q_carry) + 20'd1;
    stage1_coef_sum  <= 20'(coef_i) + coef_q_term + 20'(coef_q_carry);
    stage1_negate    <= negate;
    stage1_first     <= first;
    stage1_init_i    <= init_i;
    stage1_init_q    <= init_q;
    stage1_init_negate <= init_negate;
    stage1_accumulator <= accumulator;
    stage1_shift     <= shift;
    stage1_narrow    <= narrow;
    stage1_tag       <= tag;
  end

  // Multiplier stage; the initial term carries half an LSB of the final shift, so the result is only shifted
  logic signed [36:0] stage2_k1;
  logic signed [37:0] stage2_k2;
  logic signed [37:0] stage2_k3;
  logic               stage2_valid;
  logic               stage2_negate;
  logic               stage2_first;
  logic signed [39:0] stage2_init_i;
  logic signed [39:0] stage2_init_q;
  logic [1:0]         stage2_accumulator;
  logic [1:0]         stage2_shift;
  logic               stage2_narrow;
  logic [TAG_BITS-1:0] stage2_tag;
  logic signed [39:0] bias;

  assign bias = 40'({stage1_shift == 2'd2, stage1_shift == 2'd1, stage1_shift == 2'd0, 11'd0});

  always_ff @(posedge clk) begin
    stage2_k1      <= stage1_coef_i * stage1_data_sum;
    stage2_k2      <= stage1_data_i * stage1_coef_diff;
    stage2_k3      <= stage1_data_q * stage1_coef_sum;
    stage2_negate  <= stage1_negate;
    stage2_first   <= stage1_first;
    stage2_init_i  <= (stage1_init_negate ? -(40'(stage1_init_i) <<< 13) : (40'(stage1_init_i) <<< 13)) + bias;
    stage2_init_q  <= (stage1_init_negate ? -(40'(stage1_init_q) <<< 13) : (40'(stage1_init_q) <<< 13)) + bias;
    stage2_accumulator <= stage1_accumulator;
    stage2_shift   <= stage1_shift;
    stage2_narrow  <= stage1_narrow;
    stage2_tag     <= stage1_tag;
  end

  // Accumulate stage
  localparam int INDEX_BITS = ACCUMULATORS > 1 ? $clog2(ACCUMULATORS) : 1;

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic signed [39:0] accumulators_i [ACCUMULATORS];
  logic signed [39:0] accumulators_q [ACCUMULATORS];
  logic signed [39:0] base_i;
  logic signed [39:0] base_q;
  logic [1:0]         stage3_accumulator;
  logic [1:0]         stage3_shift;
  logic               stage3_narrow;
  logic [TAG_BITS-1:0] stage3_tag;
  logic               stage3_valid;

  assign write_index = ACCUMULATORS > 1 ? stage2_accumulator[INDEX_BITS-1:0] : '0;
  assign read_index  = ACCUMULATORS > 1 ? stage3_accumulator[INDEX_BITS-1:0] : '0;
  assign base_i      = stage2_first ? stage2_init_i : accumulators_i[write_index];
  assign base_q      = stage2_first ? stage2_init_q : accumulators_q[write_index];

  // Negated products use -x = ~x + 1, so each sum is a single carry-save addition
  logic [39:0] invert;
  logic signed [39:0] sum_i;
  logic signed [39:0] sum_q;

  assign invert = {40{stage2_negate}};
  assign sum_i  = base_i + (40'(stage2_k1) ^ invert) + (40'(stage2_k3) ^ ~invert) + 40'd1;
  assign sum_q  = base_q + (40'(stage2_k1) ^ invert) + (40'(stage2_k2) ^ invert) + {38'd0, stage2_negate, 1'b0};

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      accumulators_i[write_index] <= sum_i;
      accumulators_q[write_index] <= sum_q;
    end
    stage3_accumulator <= stage2_accumulator;
    stage3_shift       <= stage2_shift;
    stage3_narrow      <= stage2_narrow;
    stage3_tag         <= stage2_tag;
  end

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // Shift and saturate
  function automatic logic signed [17:0] shift_saturate(input logic signed [39:0] value,
                                                       input logic [1:0] shift_code,
                                                       input logic to_weight);
    logic signed [27:0] shifted;
    logic signed [17:0] high;
    logic signed [17:0] low;
    case (shift_code)
      2'd0:    shifted = 28'(value >>> 12);
      2'd1:    shifted = 28'(value >>> 13);
      default: shifted = 28'(value >>> 14);
    endcase
    high = to_weight ? 18'sd32767 : 18'sd131071;
    low  = to_weight ? -18'sd32768 : -18'sd131072;
    if (shifted > 28'(high)) begin
      return high;
    end else if (shifted < 28'(low)) begin
      return low;
    end else begin
      return shifted[17:0];
    end
  endfunction

  assign result_valid = stage3_valid;
  assign result_tag   = stage3_tag;
  assign result_i     = shift_saturate(accumulators_i[read_index], stage3_shift, stage3_narrow);
  assign result_q     = shift_saturate(accumulators_q[read_index], stage3_shift, stage3_narrow);

endmodule
