// Table SRAM enable from a register with an asynchronous clear

module azc_top (clk, rst_n, enable_in, address_in);
  input clk;
  input rst_n;
  input enable_in;
  input address_in;
  wire high;
  wire enable_held;
  wire address_held;
  wire enable;
  wire address;
  wire [31:0] data_out;

  sg13g2_tiehi u_high (.L_HI(high));

  // inputs held without reset
  sg13g2_dfrbp_1 u_enable_held (.CLK(clk), .D(enable_in), .RESET_B(high), .Q(enable_held));
  sg13g2_dfrbp_1 u_address_held (.CLK(clk), .D(address_in), .RESET_B(high), .Q(address_held));

  // cleared by rst_n between clk edges
  sg13g2_dfrbp_1 u_enable (.CLK(clk), .D(enable_held), .RESET_B(rst_n), .Q(enable));

  // no reset
  sg13g2_dfrbp_1 u_address (.CLK(clk), .D(address_held), .RESET_B(high), .Q(address));

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(1'b0),
    .A_REN(1'b1),
    .A_ADDR({7'd0, address}),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(data_out),
    .A_BM(32'hFFFFFFFF),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );
endmodule
