// Gap mask

// Pulse g is blind when (T_g + tau - T_k) mod 64P lies within tp of 0 for some k. One pair (g, k) is tested
// a cycle, so the mask is complete P * P + 1 cycles after start.
module azc_solver_mask (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [3:0]   period,
  input  logic [15:0]  delay,
  input  logic [15:0]  pulse_len,
  input  logic [127:0] intervals,

  output logic [7:0]   blind,
  output logic         ready
);

  logic [2:0] pulse;
  logic [2:0] other;
  logic [9:0] pulse_time;
  logic [9:0] other_time;
  logic       hit;
  logic       active;
  logic [2:0] last;

  assign last = 3'(period - 4'd1);

  // Test one pair; a pulse length of 64P or more blinds every pulse
  logic [9:0]  span;
  logic [9:0]  offset;
  logic [10:0] length;
  logic        pair_hit;

  assign span   = 10'({period, 6'd0});
  assign offset = (pulse_time + delay[9:0] - other_time) & (span - 10'd1);
  assign length = pulse_len > 16'd512 ? 11'd512 : 11'(pulse_len);

  always_comb begin
    pair_hit = 11'(offset) < length || 11'(offset) + length > 11'(span);
  end

  // Walk the pairs, other pulse innermost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      ready  <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      ready  <= 1'b0;
    end else if (active && pulse == last && other == last) begin
      active <= 1'b0;
      ready  <= 1'b1;
    end
  end

  // One interval read a cycle: the next other pulse, or the next pulse when the other pulses restart
  logic [2:0] index;
  logic [9:0] interval;

  assign index    = other == last ? pulse : other;
  assign interval = 10'(intervals[16*index +: 8]);

  // Reset the walk too, since synthesis merges the clear on start with the count, and a four-state
  // simulation of the netlist cannot clear an unknown count through the merged gates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse      <= '0;
      other      <= '0;
      pulse_time <= '0;
      other_time <= '0;
      hit        <= 1'b0;
    end else if (start) begin
      pulse      <= '0;
      other      <= '0;
      pulse_time <= '0;
      other_time <= '0;
      hit        <= 1'b0;
    end else if (active) begin
      if (other == last) begin
        pulse      <= pulse + 3'd1;
        pulse_time <= pulse_time + interval;
        other      <= '0;
        other_time <= '0;
        hit        <= 1'b0;
      end else begin
        other      <= other + 3'd1;
        other_time <= other_time + interval;
        hit        <= hit | pair_hit;
      end
    end
  end

  // Record each pulse as its last pair is tested
  always_ff @(posedge clk) begin
    if (!start && active && other == last) begin
      blind[pulse] <= hit | pair_hit;
    end
  end

endmodule
