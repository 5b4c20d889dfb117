// Serial multiply unit

// One real product a * b per cycle, combined in the last stage by the mode given at issue. The combined
// value of a mode issued in cycle t is in value during cycle t + 2, for its user to register.
module azc_solver_serial (
  input  logic               clk,

  input  logic [3:0]         mode,
  input  logic signed [17:0] a,
  input  logic signed [19:0] b,

  output logic signed [17:0] value,
  output logic [35:0]        power
);

  // Modes
  localparam logic [3:0] IDLE          = 4'd0;
  localparam logic [3:0] HOLD          = 4'd1;
  localparam logic [3:0] ADD           = 4'd2;
  localparam logic [3:0] SUBTRACT      = 4'd3;
  localparam logic [3:0] ROUND13       = 4'd4;
  localparam logic [3:0] ROUND10       = 4'd5;
  localparam logic [3:0] ERROR         = 4'd6;
  localparam logic [3:0] SQUARE_FIRST  = 4'd7;
  localparam logic [3:0] SQUARE_SECOND = 4'd8;

  // Operand stage
  logic signed [17:0] stage1_a;
  logic signed [19:0] stage1_b;
  logic [3:0]         stage1_mode;

  always_ff @(posedge clk) begin
    stage1_a    <= a;
    stage1_b    <= b;
    stage1_mode <= mode;
  end

  // Multiplier stage
  logic signed [37:0] product;
  logic signed [37:0] stage2_product;
  logic [3:0]         stage2_mode;

  azc_solver_multiplier #(
    .A_BITS (18),
    .B_BITS (20),
    .ADD    (1'b0)
  ) u_multiplier (
    .a       (stage1_a),
    .b       (stage1_b),
    .addend  (20'sd0),
    .carry   (1'b0),
    .product (product)
  );

  always_ff @(posedge clk) begin
    stage2_product <= product;
    stage2_mode    <= stage1_mode;
  end

  // Combine stage; HOLD keeps the first product of a complex multiply with the rounding half LSB
  logic signed [39:0] hold;
  logic signed [39:0] base;
  logic signed [39:0] term;
  logic signed [39:0] total;
  logic signed [29:0] shifted;

  always_comb begin
    case (stage2_mode)
      ADD, SUBTRACT: base = hold;
      ROUND13:       base = 40'sd4096;
      ROUND10:       base = 40'sd512;
      ERROR:         base = 40'sd134217728;
      default:       base = hold;
    endcase
    term  = (stage2_mode == SUBTRACT || stage2_mode == ERROR) ? -40'(stage2_product) : 40'(stage2_product);
    total = base + term;
    if (stage2_mode == ROUND10 || stage2_mode == ERROR) begin
      shifted = 30'(total >>> 10);
    end else begin
      shifted = 30'(total >>> 13);
    end
    if (shifted > 30'sd131071) begin
      value = 18'sd131071;
    end else if (shifted < -30'sd131072) begin
      value = -18'sd131072;
    end else begin
      value = shifted[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_mode == HOLD) begin
      hold <= 40'(stage2_product) + 40'sd4096;
    end else if (stage2_mode == SQUARE_FIRST) begin
      hold <= 40'(stage2_product);
    end
    if (stage2_mode == SQUARE_SECOND) begin
      power <= 36'(total);
    end
  end

endmodule
