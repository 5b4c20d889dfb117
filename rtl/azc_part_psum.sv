// Partial sum rounding and output

module azc_part_psum #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES-1:0]    result_valid,
  input  logic [LANES*35-1:0] result_i,
  input  logic [LANES*35-1:0] result_q,
  output logic                psum_valid,
  output logic [47:0]         psum_data
);

  // pick the lane that has finished
  logic [34:0] sum_i;
  logic [34:0] sum_q;

  always_comb begin
    sum_i = 35'd0;
    sum_q = 35'd0;
    for (int k = 0; k < LANES; k++) begin
      sum_i = sum_i | ({35{result_valid[k]}} & result_i[k*35 +: 35]);
      sum_q = sum_q | ({35{result_valid[k]}} & result_q[k*35 +: 35]);
    end
  end

  // drop 10 fraction bits and saturate to 24 bits
  logic [23:0] round_i;
  logic [23:0] round_q;

  assign round_i = (sum_i[34] == sum_i[33]) ? sum_i[33:10] : {sum_i[34], {23{~sum_i[34]}}};
  assign round_q = (sum_q[34] == sum_q[33]) ? sum_q[33:10] : {sum_q[34], {23{~sum_q[34]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_valid <= 1'b0;
      psum_data <= 48'd0;
    end else begin
      psum_valid <= |result_valid;
      psum_data <= {round_i, round_q};
    end
  end

endmodule
