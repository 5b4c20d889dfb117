// Reset synchronizer

module azc_rstgen (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  // Assert at once, release after two edges
  azc_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_port_n),
    .d    (1'b1),
    .q    (released)
  );

  // Pass the port in test mode so that shifting never pulses the reset
  assign rst_n = test_mode ? rst_port_n : released;

endmodule
