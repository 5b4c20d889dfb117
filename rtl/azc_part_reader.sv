// Tile reader and tap window

module azc_part_reader #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              seq_valid,
  input  logic [2:0]        seq_bin,
  input  logic [7:0]        seq_tap,
  input  logic [4:0]        seq_phase,
  input  logic              seq_tbank,
  input  logic              seq_wbank,
  input  logic              seq_fresh,
  input  logic              seq_last,

  output logic              tile_read_valid,
  output logic              tile_read_bank,
  output logic [8:0]        tile_read_address,
  input  logic [63:0]       tile_data0,
  input  logic [63:0]       tile_data1,

  output logic              weight_read_valid,
  output logic              weight_read_bank,
  output logic [5:0]        weight_read_address,
  input  logic [63:0]       weight_data0,
  input  logic [63:0]       weight_data1,
  output logic [63:0]       weight_word,

  output logic [LANES-1:0]  lane_load,
  output logic [127:0]      taps,

  output logic              release_valid,
  output logic              release_bank
);

  // command registers at the partition edge
  logic       command_valid;
  logic [2:0] command_bin;
  logic [7:0] command_tap;
  logic [4:0] command_phase;
  logic       command_tbank;
  logic       command_wbank;
  logic       command_fresh;
  logic       command_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_bin <= 3'd0;
      command_tap <= 8'd0;
      command_phase <= 5'd0;
      command_tbank <= 1'b0;
      command_wbank <= 1'b0;
      command_fresh <= 1'b0;
      command_last <= 1'b0;
    end else begin
      command_valid <= seq_valid;
      command_bin <= seq_bin;
      command_tap <= seq_tap;
      command_phase <= seq_phase;
      command_tbank <= seq_tbank;
      command_wbank <= seq_wbank;
      command_fresh <= seq_fresh;
      command_last <= seq_last;
    end
  end

  // decode the words that the command needs
  logic       line_open;
  logic [2:0] line_bin;
  logic       line_bank;
  logic [7:0] line_tap;
  logic [5:0] line_top;
  logic       next_lane;
  logic [5:0] top_word;
  logic       tap_back;
  logic       new_line;
  logic       need_read;

  // Taps j to j+3 end in word (j+3)/2. The window keeps the last three
  // words read, so one read per command is enough while (j+3)/2 rises by
  // at most one from command to command, which any step of j up to two
  // gives. The first command of a line (j = -3 or -2) reads only word 0.
  assign top_word = 6'((command_tap + 8'd3) >> 1);
  assign tap_back = $signed(command_tap) < $signed(line_tap);
  assign new_line = ~line_open | (command_bin != line_bin) | (command_tbank != line_bank) | tap_back;
  assign need_read = new_line | (top_word > line_top);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      line_bin <= 3'd0;
      line_bank <= 1'b0;
      line_tap <= 8'd0;
      line_top <= 6'd0;
      next_lane <= 1'b0;
    end else if (command_valid) begin
      line_open <= ~command_last;
      line_bin <= command_bin;
      line_bank <= command_tbank;
      line_tap <= command_tap;
      line_top <= top_word;
      next_lane <= (LANES == 2) ? ~next_lane : 1'b0;
    end
  end

  // issue the tile read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_read_valid <= 1'b0;
      tile_read_bank <= 1'b0;
      tile_read_address <= 9'd0;
    end else begin
      tile_read_valid <= command_valid & need_read;
      tile_read_bank <= command_tbank;
      tile_read_address <= {command_bin, top_word};
    end
  end

  // pipeline the command to the tap window
  logic       stage0_valid;
  logic       stage0_lane;
  logic       stage0_read;
  logic       stage0_odd;
  logic       stage0_start;
  logic [2:0] stage0_bin;
  logic       stage0_fresh;
  logic       stage0_last;
  logic       stage0_tbank;
  logic       stage0_wbank;
  logic [4:0] stage0_phase;
  logic       stage0_keep_low;
  logic       stage0_keep_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage0_lane <= 1'b0;
      stage0_read <= 1'b0;
      stage0_odd <= 1'b0;
      stage0_start <= 1'b0;
      stage0_bin <= 3'd0;
      stage0_fresh <= 1'b0;
      stage0_last <= 1'b0;
      stage0_tbank <= 1'b0;
      stage0_wbank <= 1'b0;
      stage0_phase <= 5'd0;
      stage0_keep_low <= 1'b0;
      stage0_keep_high <= 1'b0;
    end else begin
      stage0_valid <= command_valid;
      stage0_lane <= next_lane;
      stage0_read <= need_read;
      stage0_odd <= command_tap[0];
      stage0_start <= new_line;
      stage0_bin <= command_bin;
      stage0_fresh <= command_fresh;
      stage0_last <= command_last;
      stage0_tbank <= command_tbank;
      stage0_wbank <= command_wbank;
      stage0_phase <= command_phase;
      stage0_keep_low <= need_read & (top_word == 6'd62);
      stage0_keep_high <= need_read & (top_word == 6'd63);
    end
  end

  logic       stage1_valid;
  logic       stage1_lane;
  logic       stage1_read;
  logic       stage1_odd;
  logic       stage1_start;
  logic [2:0] stage1_bin;
  logic       stage1_fresh;
  logic       stage1_last;
  logic       stage1_tbank;
  logic       stage1_keep_low;
  logic       stage1_keep_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_lane <= 1'b0;
      stage1_read <= 1'b0;
      stage1_odd <= 1'b0;
      stage1_start <= 1'b0;
      stage1_bin <= 3'd0;
      stage1_fresh <= 1'b0;
      stage1_last <= 1'b0;
      stage1_tbank <= 1'b0;
      stage1_keep_low <= 1'b0;
      stage1_keep_high <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
      stage1_lane <= stage0_lane;
      stage1_read <= stage0_read;
      stage1_odd <= stage0_odd;
      stage1_start <= stage0_start;
      stage1_bin <= stage0_bin;
      stage1_fresh <= stage0_fresh;
      stage1_last <= stage0_last;
      stage1_tbank <= stage0_tbank;
      stage1_keep_low <= stage0_keep_low;
      stage1_keep_high <= stage0_keep_high;
    end
  end

  logic       stage2_valid;
  logic       stage2_lane;
  logic       stage2_read;
  logic       stage2_odd;
  logic       stage2_start;
  logic [2:0] stage2_bin;
  logic       stage2_fresh;
  logic       stage2_last;
  logic       stage2_tbank;
  logic       stage2_keep_low;
  logic       stage2_keep_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_lane <= 1'b0;
      stage2_read <= 1'b0;
      stage2_odd <= 1'b0;
      stage2_start <= 1'b0;
      stage2_bin <= 3'd0;
      stage2_fresh <= 1'b0;
      stage2_last <= 1'b0;
      stage2_tbank <= 1'b0;
      stage2_keep_low <= 1'b0;
      stage2_keep_high <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_lane <= stage1_lane;
      stage2_read <= stage1_read;
      stage2_odd <= stage1_odd;
      stage2_start <= stage1_start;
      stage2_bin <= stage1_bin;
      stage2_fresh <= stage1_fresh;
      stage2_last <= stage1_last;
      stage2_tbank <= stage1_tbank;
      stage2_keep_low <= stage1_keep_low;
      stage2_keep_high <= stage1_keep_high;
    end
  end

  // Check the command contract. A command that needs two new words or
  // comes too soon after the previous one would read a wrong tap.
  logic spacing_error;
  logic step_error;

  assign spacing_error = (LANES == 2) ? stage0_valid : (stage0_valid | stage1_valid | stage2_valid);
  assign step_error = new_line ? (top_word != 6'd0) : ({1'b0, top_word} > {1'b0, line_top} + 7'd1);

  // Judge commands only once a reset has been seen at a clock edge. A gate
  // simulation from a random start can hold its reset low from time zero, and
  // the registers then clear only at that first edge, where the assertions would
  // read random state. The flag is set in an assertion's action block, so that
  // synthesis, which drops assertions, sees no register.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    assert (rst_n || reset_seen) else reset_seen <= 1'b1;
    if (reset_seen && rst_n && command_valid) begin
      assert (!spacing_error);
      assert (!step_error);
    end
  end

  // read weight word {phase, 0} then {phase, 1}
  logic weight_bank_delay1;
  logic weight_bank_delay2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_read_valid <= 1'b0;
      weight_read_bank <= 1'b0;
      weight_read_address <= 6'd0;
    end else if (command_valid) begin
      weight_read_valid <= 1'b1;
      weight_read_bank <= command_wbank;
      weight_read_address <= {command_phase, 1'b0};
    end else begin
      weight_read_valid <= stage0_valid;
      weight_read_bank <= stage0_wbank;
      weight_read_address <= {stage0_phase, 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_bank_delay1 <= 1'b0;
      weight_bank_delay2 <= 1'b0;
    end else begin
      weight_bank_delay1 <= weight_read_bank;
      weight_bank_delay2 <= weight_bank_delay1;
    end
  end

  assign weight_word = weight_bank_delay2 ? weight_data1 : weight_data0;

  // select the tile word and the history of the bin
  logic [63:0] tile_word;
  logic [95:0] history [8];
  logic [95:0] history_entry;

  assign tile_word = stage2_tbank ? tile_data1 : tile_data0;
  assign history_entry = stage2_fresh ? 96'd0 : history[stage2_bin];

  // Window slot k holds pulse 2h-4+k, where h is the last word read, so
  // taps j to j+3 sit in slots 1 to 4 for an odd j and 2 to 5 for an even j.
  logic [31:0] window1;
  logic [31:0] window2;
  logic [31:0] window3;
  logic [31:0] window4;
  logic [31:0] window5;
  logic        starting;
  logic        shifting;
  logic [31:0] entry3;
  logic [31:0] entry4;
  logic [31:0] entry5;
  logic [31:0] next1;
  logic [31:0] next2;
  logic [31:0] next3;
  logic [31:0] next4;
  logic [31:0] next5;

  assign starting = stage2_valid & stage2_start;
  assign shifting = stage2_valid & stage2_read;

  // start a line from pulses -3 to -1 in slots 3 to 5
  assign entry3 = starting ? history_entry[31:0] : window3;
  assign entry4 = starting ? history_entry[63:32] : window4;
  assign entry5 = starting ? history_entry[95:64] : window5;

  // shift in the new word
  assign next1 = shifting ? entry3 : window1;
  assign next2 = shifting ? entry4 : window2;
  assign next3 = shifting ? entry5 : entry3;
  assign next4 = shifting ? tile_word[31:0] : entry4;
  assign next5 = shifting ? tile_word[63:32] : entry5;

  always_ff @(posedge clk) begin
    window1 <= next1;
    window2 <= next2;
    window3 <= next3;
    window4 <= next4;
    window5 <= next5;
  end

  assign taps = stage2_odd ? {next4, next3, next2, next1} : {next5, next4, next3, next2};

  // keep pulses 125 to 127 of the bin for the next tile
  always_ff @(posedge clk) begin
    if (stage2_valid & stage2_keep_low) begin
      history[stage2_bin][31:0] <= tile_word[63:32];
    end
    if (stage2_valid & stage2_keep_high) begin
      history[stage2_bin][95:32] <= tile_word;
    end
  end

  // hand the command to its lane
  for (genvar k = 0; k < LANES; k++) begin : g_load
    assign lane_load[k] = stage2_valid & (stage2_lane == k);
  end

  // release the bank once the last command has its taps
  assign release_valid = stage2_valid & stage2_last;
  assign release_bank = stage2_tbank;

endmodule
