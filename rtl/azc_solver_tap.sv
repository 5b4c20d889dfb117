// Kernel lookup port

// K(base - position) for a lookup issued in cycle t is in kernel_i and kernel_q in cycle t + 2.
module azc_solver_tap (
  input  logic               clk,

  input  logic signed [9:0]  base,
  input  logic signed [9:0]  position,
  input  logic               masked,

  output logic signed [15:0] kernel_i,
  output logic signed [15:0] kernel_q
);

  // Quantize the position difference to quarter output steps
  logic signed [10:0] delta;
  logic [10:0]        magnitude;
  logic [9:0]         rounded;
  logic [6:0]         index;
  logic               negative;
  logic               zero;

  assign delta     = 11'(base) - 11'(position);
  assign magnitude = delta[10] ? 11'(-delta) : 11'(delta);
  assign rounded   = 10'((magnitude + 11'd2) >> 2);

  always_ff @(posedge clk) begin
    index    <= rounded[6:0];
    negative <= delta[10];
    zero     <= masked | (rounded > 10'd127);
  end

  // Table lookup
  logic signed [15:0] table_i;
  logic signed [15:0] table_q;

  azc_kernel u_kernel (
    .index    (index),
    .kernel_i (table_i),
    .kernel_q (table_q)
  );

  always_ff @(posedge clk) begin
    kernel_i <= zero ? 16'sd0 : table_i;
    kernel_q <= zero ? 16'sd0 : (negative ? -table_q : table_q);
  end

endmodule
