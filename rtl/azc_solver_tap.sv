// Kernel lookup port

module azc_solver_tap (
  input  logic               clk,

  input  logic signed [16:0] base,
  input  logic signed [15:0] position,
  input  logic               masked,

  output logic signed [15:0] kernel_i,
  output logic signed [15:0] kernel_q
);

  // Quantize the position difference
  logic signed [17:0] delta;
  logic [17:0]        magnitude;
  logic [17:0]        rounded;
  logic [6:0]         index;
  logic               negative;
  logic               zero;

  assign delta     = 18'(base) - 18'(position);
  assign magnitude = delta[17] ? 18'(-delta) : 18'(delta);
  assign rounded   = (magnitude + 18'd2) >> 2;

  always_ff @(posedge clk) begin
    index    <= rounded[6:0];
    negative <= delta[17];
    zero     <= masked | (rounded > 18'd127);
  end

  // Table lookup
  logic signed [15:0] table_i;
  logic signed [15:0] table_q;

  azc_kernel u_kernel (
    .index    (index),
    .kernel_i (table_i),
    .kernel_q (table_q)
  );

  assign kernel_i = zero ? 16'sd0 : table_i;
  assign kernel_q = zero ? 16'sd0 : (negative ? -table_q : table_q);

endmodule
