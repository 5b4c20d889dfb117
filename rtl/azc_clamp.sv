// Isolation clamp

module azc_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // One kit AND cell per bit, so that the power intent can map isolation onto it
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_iso (
      .A(d[i]),
      .B(enable),
      .X(q[i])
    );
  end

endmodule
