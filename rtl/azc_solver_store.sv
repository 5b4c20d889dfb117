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

  // Each slot's ring is a packed vector of its own, so that synthesis maps no memories and keeps the bit
  // names, and every index into it is constant or a single dimension
  typedef logic signed [35:0] complex_t;
  typedef logic signed [17:0] real_t;

  logic signed [35:0] placed [6];

  for (genvar slot = 0; slot < 10; slot++) begin : g_complex
    complex_t [3:0] ring;

    always_ff @(posedge clk) begin
      ring[0] <= write_complex[slot] ? complex_data : ring[1];
      ring[1] <= ring[2];
      ring[2] <= ring[3];
      ring[3] <= ring[0];
    end

    assign complex_head[slot] = ring[0];

    // Stage of an inverse factor entry for any set
    if (slot < 6) begin : g_entry
      assign placed[slot] = ring[place];
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_real
    real_t [3:0] ring;

    always_ff @(posedge clk) begin
      ring[0] <= write_real[slot] ? real_data : ring[1];
      ring[1] <= ring[2];
      ring[2] <= ring[3];
      ring[3] <= ring[0];
    end

    assign real_head[slot] = ring[0];
  end

  // Inverse factor entry of any set
  always_comb begin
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
