// Four-way partial sum adder

module azc_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   psum_valid,
  input  logic [191:0] psum_data,
  output logic         sum_valid,
  output logic [47:0]  sum_data
);

  logic               part_valid;
  logic signed [23:0] part_i [4];
  logic signed [23:0] part_q [4];
  logic               pair_valid;
  logic signed [24:0] pair_i [2];
  logic signed [24:0] pair_q [2];
  logic signed [25:0] total_i;
  logic signed [25:0] total_q;
  logic        [23:0] sat_i;
  logic        [23:0] sat_q;

  // Register the clamped partial sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= &psum_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      part_i[c] <= psum_data[48*c+24 +: 24];
      part_q[c] <= psum_data[48*c +: 24];
    end
  end

  // Add pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      pair_i[h] <= 25'(part_i[2*h]) + 25'(part_i[2*h+1]);
      pair_q[h] <= 25'(part_q[2*h]) + 25'(part_q[2*h+1]);
    end
  end

  // Add the pairs and saturate
  assign total_i = 26'(pair_i[0]) + 26'(pair_i[1]);
  assign total_q = 26'(pair_q[0]) + 26'(pair_q[1]);

  always_comb begin
    sat_i = total_i[23:0];
    if (total_i > 26'sd8388607) begin
      sat_i = 24'h7FFFFF;
    end else if (total_i < -26'sd8388608) begin
      sat_i = 24'h800000;
    end
    sat_q = total_q[23:0];
    if (total_q > 26'sd8388607) begin
      sat_q = 24'h7FFFFF;
    end else if (total_q < -26'sd8388608) begin
      sat_q = 24'h800000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_data <= {sat_i, sat_q};
  end

endmodule
