// Complex multiply-accumulate unit

// result = round(init * 2^13 + sum of +-coef * data, shift), with three real multipliers:
// k1 = c_i (x_i + x_q), k2 = x_i (c_q - c_i), k3 = x_q (c_i + c_q), I = k1 - k3, Q = k1 + k2.
// A conjugate coefficient swaps the two coefficient sums, so that I = k1 + k3 and Q = k1 - k2.
// An operation issued in cycle t gives its result in cycle t + 3.
module azc_cmac (
  input  logic               clk,

  input  logic               issue,
  input  logic signed [17:0] coef_i,
  input  logic signed [17:0] coef_q,
  input  logic               coef_conj,
  input  logic signed [17:0] data_i,
  input  logic signed [17:0] data_q,
  input  logic signed [17:0] init_i,
  input  logic signed [17:0] init_q,
  input  logic               init_negate,
  input  logic               negate,
  input  logic               first,
  input  logic               second,
  input  logic               round,
  input  logic [1:0]         shift,

  output logic signed [17:0] result_i,
  output logic signed [17:0] result_q,
  output logic signed [39:0] sum_i,
  output logic signed [39:0] sum_q
);

  // Shift codes
  localparam logic [1:0] SHIFT_14 = 2'd0;
  localparam logic [1:0] SHIFT_13 = 2'd1;
  localparam logic [1:0] WEIGHT   = 2'd2;
  localparam logic [1:0] SHIFT_10 = 2'd3;

  // Operand stage
  logic signed [17:0] stage1_coef_i;
  logic signed [17:0] stage1_coef_q;
  logic               stage1_conj;
  (* keep *) logic    stage1_swap [2];
  logic signed [17:0] stage1_data_i;
  logic signed [17:0] stage1_data_q;
  logic signed [17:0] stage1_init_i;
  logic signed [17:0] stage1_init_q;
  logic               stage1_init_negate;
  logic               stage1_negate;
  logic               stage1_first;
  logic               stage1_second;
  logic               stage1_second_load;
  logic               stage1_round;
  logic [1:0]         stage1_shift;

  always_ff @(posedge clk) begin
    stage1_coef_i      <= coef_i;
    stage1_coef_q      <= coef_q;
    stage1_conj        <= coef_conj;
    stage1_data_i      <= data_i;
    stage1_data_q      <= data_q;
    stage1_init_i      <= init_i;
    stage1_init_q      <= init_q;
    stage1_init_negate <= init_negate;
    stage1_negate      <= negate;
    stage1_first       <= first;
    stage1_second      <= second;
    stage1_second_load <= issue && second;
    stage1_round       <= round;
    stage1_shift       <= shift;
  end

  // Copies of the conjugate flag, one for the operand swap of each multiplier
  for (genvar copy = 0; copy < 2; copy++) begin : g_swap
    (* keep *)
    always_ff @(posedge clk) begin
      stage1_swap[copy] <= coef_conj;
    end
  end

  // Both coefficient sums are formed without the conjugate flag, and a conjugate swaps the data operands of
  // their multipliers instead, so the flag stays off the path through the multipliers
  logic signed [17:0] swap_data_i;
  logic signed [17:0] swap_data_q;

  assign swap_data_i = stage1_swap[0] ? stage1_data_q : stage1_data_i;
  assign swap_data_q = stage1_swap[1] ? stage1_data_i : stage1_data_q;

  // Multiplier stage: product2 is k2 (k3 when conjugate), product3 is k3 (k2 when conjugate)
  logic signed [37:0] product1;
  logic signed [37:0] product2;
  logic signed [37:0] product3;

  azc_solver_multiplier #(
    .A_BITS (18),
    .B_BITS (20),
    .FAST   (1'b1)
  ) u_multiplier1 (
    .a       (stage1_coef_i),
    .b       (20'(stage1_data_i)),
    .addend  (20'(stage1_data_q)),
    .carry   (1'b0),
    .product (product1)
  );

  azc_solver_multiplier #(
    .A_BITS (18),
    .B_BITS (20),
    .FAST   (1'b1)
  ) u_multiplier2 (
    .a       (swap_data_i),
    .b       (20'(stage1_coef_q)),
    .addend  (~20'(stage1_coef_i)),
    .carry   (1'b1),
    .product (product2)
  );

  azc_solver_multiplier #(
    .A_BITS (18),
    .B_BITS (20),
    .FAST   (1'b1)
  ) u_multiplier3 (
    .a       (swap_data_q),
    .b       (20'(stage1_coef_q)),
    .addend  (20'(stage1_coef_i)),
    .carry   (1'b0),
    .product (product3)
  );

  // Initial term init * 2^13, negated as ~init * 2^13 + 2^13, plus half an LSB of the output shift when rounding
  logic signed [39:0] bias;
  logic signed [39:0] init_term_i;
  logic signed [39:0] init_term_q;

  always_comb begin
    bias = '0;
    if (stage1_round) begin
      case (stage1_shift)
        SHIFT_14: bias = 40'sd8192;
        SHIFT_13: bias = 40'sd4096;
        WEIGHT:   bias = 40'sd2048;
        default:  bias = 40'sd512;
      endcase
    end
    if (stage1_init_negate) begin
      bias = bias + 40'sd8192;
    end
    init_term_i = {{9{stage1_init_i[17] ^ stage1_init_negate}}, stage1_init_i ^ {18{stage1_init_negate}}, 13'd0} + bias;
    init_term_q = {{9{stage1_init_q[17] ^ stage1_init_negate}}, stage1_init_q ^ {18{stage1_init_negate}}, 13'd0} + bias;
  end

  logic signed [37:0] stage2_k1;
  logic signed [37:0] stage2_k2;
  logic signed [37:0] stage2_k3;
  logic signed [39:0] stage2_init_i;
  logic signed [39:0] stage2_init_q;
  logic               stage2_negate;
  logic               stage2_minus_i;
  logic               stage2_minus_q;
  logic               stage2_first;
  logic               stage2_second;
  logic               stage2_second_load;
  logic [1:0]         stage2_shift;

  always_ff @(posedge clk) begin
    stage2_k1          <= product1;
    stage2_k2          <= product2;
    stage2_k3          <= product3;
    stage2_init_i      <= init_term_i;
    stage2_init_q      <= init_term_q;
    stage2_negate      <= stage1_negate;
    stage2_minus_i     <= stage1_negate ^ !stage1_conj;
    stage2_minus_q     <= stage1_negate ^ stage1_conj;
    stage2_first       <= stage1_first;
    stage2_second      <= stage1_second;
    stage2_second_load <= stage1_second_load;
    stage2_shift       <= stage1_shift;
  end

  // Accumulate stage; the second accumulator holds a sum while other operations pass
  logic signed [39:0] second_i;
  logic signed [39:0] second_q;
  logic signed [39:0] base_i;
  logic signed [39:0] base_q;
  logic signed [39:0] next_i;
  logic signed [39:0] next_q;

  always_comb begin
    if (stage2_first) begin
      base_i = stage2_init_i;
      base_q = stage2_init_q;
    end else if (stage2_second) begin
      base_i = second_i;
      base_q = second_q;
    end else begin
      base_i = sum_i;
      base_q = sum_q;
    end
  end

  // Select and sign copies, one per slice of ten bits, to keep the fanout of each low
  localparam int SLICES = 4;

  (* keep *) logic [SLICES-1:0] swap_slice;
  (* keep *) logic [SLICES-1:0] invert_slice;
  (* keep *) logic [SLICES-1:0] minus_i_slice;
  (* keep *) logic [SLICES-1:0] minus_q_slice;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      swap_slice[slice]    <= stage1_conj;
      invert_slice[slice]  <= stage1_negate;
      minus_i_slice[slice] <= stage1_negate ^ !stage1_conj;
      minus_q_slice[slice] <= stage1_negate ^ stage1_conj;
    end
  end

  // Negated products use -x = ~x + 1, so each sum stays one multi-operand addition
  logic [39:0] term1;
  logic [39:0] term_i;
  logic [39:0] term_q;

  always_comb begin
    logic [39:0] wide1;
    logic [39:0] wide2;
    logic [39:0] wide3;
    wide1 = 40'(stage2_k1);
    wide2 = 40'(stage2_k2);
    wide3 = 40'(stage2_k3);
    for (int b = 0; b < 40; b++) begin
      term1[b]  = wide1[b] ^ invert_slice[b / 10];
      term_i[b] = (swap_slice[b / 10] ? wide2[b] : wide3[b]) ^ minus_i_slice[b / 10];
      term_q[b] = (swap_slice[b / 10] ? wide3[b] : wide2[b]) ^ minus_q_slice[b / 10];
    end
  end

  assign next_i = base_i + term1 + term_i + 40'(stage2_negate) + 40'(stage2_minus_i);
  assign next_q = base_q + term1 + term_q + 40'(stage2_negate) + 40'(stage2_minus_q);

  // Shift and saturate
  function automatic logic signed [17:0] output_value(input logic signed [39:0] value, input logic [1:0] code);
    logic signed [29:0] shifted;
    logic signed [17:0] high;
    logic signed [17:0] low;
    case (code)
      SHIFT_14: shifted = 30'(value >>> 14);
      SHIFT_13: shifted = 30'(value >>> 13);
      WEIGHT:   shifted = 30'(value >>> 12);
      default:  shifted = 30'(value >>> 10);
    endcase
    high = code == WEIGHT ? 18'sd32767 : 18'sd131071;
    low  = code == WEIGHT ? -18'sd32768 : -18'sd131072;
    if (shifted > 30'(high)) begin
      return high;
    end else if (shifted < 30'(low)) begin
      return low;
    end else begin
      return shifted[17:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    sum_i    <= next_i;
    sum_q    <= next_q;
    result_i <= output_value(next_i, stage2_shift);
    result_q <= output_value(next_q, stage2_shift);
    if (stage2_second_load) begin
      second_i <= next_i;
      second_q <= next_q;
    end
  end

endmodule
