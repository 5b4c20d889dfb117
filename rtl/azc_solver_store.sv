// Factor store

// Every slot holds the value of the four tap-count sets in a ring that turns each cycle, so stage p holds
// set (turn + p) mod 4, where turn is the cycle count mod 4. A write in a cycle with turn = s - 1 replaces the
// value of set s as it moves to stage 0. Slots 0 to 5 are the inverse factor entries, 6 to 9 hold u, and the
// real slots the pivots and their inverses.
module azc_solver_store (
  input  logic                  clk,

  input  logic [9:0]            write_complex,
  input  logic signed [35:0]    complex_data,
  input  logic [3:0]            write_real,
  input  logic signed [17:0]    real_data,

  output logic signed [35:0]    complex_head [10],
  output logic signed [17:0]    real_head [4],

  input  logic [2:0]            entry,
  input  logic [1:0]            place,
  output logic signed [35:0]    entry_value
);

  // Packed so that synthesis maps no memories and keeps the bit names
  typedef logic signed [35:0] complex_t;
  typedef logic signed [17:0] real_t;

  complex_t [9:0][3:0] complex_ring;
  real_t [3:0][3:0]    real_ring;

  // Turn the rings
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 10; slot++) begin
      complex_ring[slot][0] <= write_complex[slot] ? complex_data : complex_ring[slot][1];
      complex_ring[slot][1] <= complex_ring[slot][2];
      complex_ring[slot][2] <= complex_ring[slot][3];
      complex_ring[slot][3] <= complex_ring[slot][0];
    end
    for (int slot = 0; slot < 4; slot++) begin
      real_ring[slot][0] <= write_real[slot] ? real_data : real_ring[slot][1];
      real_ring[slot][1] <= real_ring[slot][2];
      real_ring[slot][2] <= real_ring[slot][3];
      real_ring[slot][3] <= real_ring[slot][0];
    end
  end

  // Heads
  always_comb begin
    for (int slot = 0; slot < 10; slot++) begin
      complex_head[slot] = complex_ring[slot][0];
    end
    for (int slot = 0; slot < 4; slot++) begin
      real_head[slot] = real_ring[slot][0];
    end
  end

  // Inverse factor entry of any set: pick the stage of each entry slot, then the slot
  logic signed [35:0] placed [6];

  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      placed[slot] = complex_ring[slot][place];
    end
    case (entry)
      3'd0:    entry_value = placed[0];
      3'd1:    entry_value = placed[1];
      3'd2:    entry_value = placed[2];
      3'd3:    entry_value = placed[3];
      3'd4:    entry_value = placed[4];
      default: entry_value = placed[5];
    endcase
  end

endmodule
