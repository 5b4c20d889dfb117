// Phase walk

// Holds, for one phase f with slot s, the differences base_k = Y_f - T_(s-1+k) of its four taps and their
// blind flags. A step moves to phase f + 1, where the slot advances when Y_f + 16 reaches T_(s+1), and the
// new last tap is one interval further.
module azc_solver_walk (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              restart,
  input  logic              step,
  input  logic [3:0]        period,
  input  logic [127:0]      intervals,
  input  logic [7:0]        blind,

  output logic signed [9:0] base [4],
  output logic [3:0]        masked,
  output logic [2:0]        taps
);

  // Phase 0 has slot -2 and taps -3 to 0. It is built in four cycles from pulse P - 3: load I_(P-3), then
  // shift in three more taps without the step of 16, subtracting I_(P-3), I_(P-2) and I_(P-1).
  logic [2:0]        pointer;
  logic [2:0]        pulse_mask;
  logic [2:0]        next_pointer;
  logic [3:0]        building;
  logic signed [9:0] interval;
  logic              wrap;
  logic              shift;
  logic signed [9:0] advance;

  assign pulse_mask   = 3'(period - 4'd1);
  assign next_pointer = (pointer + 3'd1) & pulse_mask;
  assign interval     = $signed({2'b0, intervals[16*pointer +: 8]});
  assign wrap         = base[2] + 10'sd16 >= 10'sd0;
  assign shift        = building[2:0] != 3'd0 || (step && wrap);
  assign advance      = building[2:0] != 3'd0 ? 10'sd0 : 10'sd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      building <= '0;
    end else begin
      building <= {restart, building[3:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      pointer <= 3'(period - 4'd3) & pulse_mask;
    end else if (building[3]) begin
      base[3]   <= interval;
      masked[3] <= blind[pointer];
    end else if (shift) begin
      base[0] <= base[1] + advance;
      base[1] <= base[2] + advance;
      base[2] <= base[3] + advance;
      base[3] <= base[3] + advance - interval;
      masked  <= {blind[next_pointer], masked[3:1]};
      pointer <= next_pointer;
    end else if (step) begin
      base[0] <= base[0] + 10'sd16;
      base[1] <= base[1] + 10'sd16;
      base[2] <= base[2] + 10'sd16;
      base[3] <= base[3] + 10'sd16;
    end
  end

  assign taps = 3'd4 - 3'(masked[0]) - 3'(masked[1]) - 3'(masked[2]) - 3'(masked[3]);

endmodule
