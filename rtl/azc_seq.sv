// Line sequencer

module azc_seq #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         engine_start,
  input  logic         engine_stop,
  output logic         running,

  input  logic [3:0]   period,
  input  logic [15:0]  delay0,
  input  logic [15:0]  bin_step,
  input  logic [15:0]  block_step,
  input  logic [7:0]   block_tiles,
  input  logic [127:0] intervals,

  input  logic         array_reset,
  input  logic         draining,
  output logic         drained,

  input  logic [7:0]   tile_full,
  output logic         seq_valid,
  output logic [2:0]   seq_bin,
  output logic [7:0]   seq_tap,
  output logic [4:0]   seq_phase,
  output logic         seq_tbank,
  output logic         seq_wbank,
  output logic         seq_fresh,
  output logic         seq_last,

  output logic         solver_start,
  output logic [15:0]  solver_delay,
  output logic         solver_bank,
  input  logic         solver_busy,
  input  logic         solver_done,

  input  logic         sum_write,
  input  logic         release_credit,
  input  logic         buffer_empty
);

  // Command spacing and buffer depth
  localparam int         SPACING     = 4 / LANES;
  localparam logic [1:0] SPACING_GAP = 2'(SPACING - 1);
  localparam logic [4:0] DEPTH       = 5'd16;

  // Engine state
  logic        stop_pending;
  logic        take_pending;

  // Tile status
  logic [7:0]  full;
  logic [1:0]  tile_ready;

  // Solver line state
  logic        solving;
  logic        table_ready;
  logic        ready_bank;
  logic [2:0]  solve_bin;
  logic [7:0]  solve_tile;
  logic        solve_tbank;
  logic        solve_bank;
  logic [15:0] block_delay;
  logic [15:0] line_delay;

  // Issue state
  logic        line_active;
  logic [2:0]  line_bin;
  logic [7:0]  line_tile;
  logic        line_tbank;
  logic        line_wbank;
  logic [8:0]  sample;
  logic [4:0]  phase;
  logic [7:0]  tap;
  logic signed [8:0] remain;
  logic [2:0]  pulse;
  logic [1:0]  gap;

  // Credits
  logic [4:0]  credit;
  logic [4:0]  inflight;
  logic [4:0]  previous;

  logic        take_go;
  logic        solve_go;
  logic        line_go;
  logic        issue;
  logic        stop_go;
  logic        last_sample;
  logic        last_block_tile;
  logic        last_solve_tile;
  logic [2:0]  pulse_mask;
  logic [2:0]  first_pulse;
  logic [4:0]  phase_mask;
  logic signed [8:0] remain_step;
  logic [7:0]  next_interval;
  logic [7:0]  first_interval;

  // Register the clamped tile status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      full <= tile_full;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign tile_ready[b] = full[b] && full[2+b] && full[4+b] && full[6+b];
  end

  // Decode the period
  assign pulse_mask = 3'(period - 4'd1);
  assign phase_mask = 5'({period, 2'b00} - 6'd1);

  // Look up the interval after pulse -2, and the one after the current pulse
  assign first_pulse    = 3'(period - 4'd2) & pulse_mask;
  assign first_interval = intervals[16*first_pulse +: 8];
  assign next_interval  = intervals[16*pulse +: 8];
  assign remain_step    = remain - 9'sd16;

  assign last_sample     = (sample == 9'd511);
  assign last_block_tile = (line_tile == block_tiles - 8'd1);
  assign last_solve_tile = (solve_tile == block_tiles - 8'd1);

  // Begin a take once the previous one has left the partitions and the solver
  assign take_go = running && take_pending && !array_reset && (inflight == 5'd0) && !solver_busy && !solver_done;

  // Solve the next line, at most one table ahead, into the bank the previous line has finished reading
  always_comb begin
    solve_go = running && !take_pending && !array_reset && !solving && !table_ready && !solver_start;
    solve_go = solve_go && !solver_busy && !solver_done && (previous == 5'd0);
    if (solve_bin == 3'd0) begin
      solve_go = solve_go && !stop_pending && !(draining && !tile_ready[solve_tbank]);
    end
  end

  // Start a line when its table is written, and a tile when all four banks are full
  always_comb begin
    line_go = running && !take_pending && !array_reset && !line_active && table_ready;
    if (line_bin == 3'd0) begin
      line_go = line_go && !stop_pending && tile_ready[line_tbank];
    end
  end

  // Let STOP finish the tile in progress
  assign stop_go = stop_pending && !line_active && (line_bin == 3'd0);

  assign issue = line_active && (gap == 2'd0) && (credit != 5'd0);

  // Engine run state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      stop_pending <= 1'b0;
      take_pending <= 1'b0;
    end else begin
      if (engine_start && !running) begin
        running      <= 1'b1;
        take_pending <= 1'b1;
      end else if (stop_go) begin
        running      <= 1'b0;
        stop_pending <= 1'b0;
      end else if (engine_stop && running) begin
        stop_pending <= 1'b1;
      end
      if (array_reset && running) begin
        take_pending <= 1'b1;
      end else if (take_go) begin
        take_pending <= 1'b0;
      end
    end
  end

  // Solver line state, with the solver's inputs held from its start to its done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_start <= 1'b0;
      solving      <= 1'b0;
      table_ready  <= 1'b0;
      ready_bank   <= 1'b0;
      solve_bin    <= '0;
      solve_tile   <= '0;
      solve_tbank  <= 1'b0;
      solve_bank   <= 1'b0;
      block_delay  <= '0;
      line_delay   <= '0;
    end else if (array_reset || stop_go) begin
      solver_start <= 1'b0;
      solving      <= 1'b0;
      table_ready  <= 1'b0;
    end else if (take_go) begin
      solver_start <= 1'b0;
      solve_bin    <= '0;
      solve_tile   <= '0;
      solve_tbank  <= line_tbank;
      solve_bank   <= 1'b0;
      block_delay  <= delay0;
      line_delay   <= delay0;
    end else begin
      solver_start <= solve_go;
      if (solve_go) begin
        solving <= 1'b1;
      end
      if (line_go) begin
        table_ready <= 1'b0;
      end

      // Advance to the next line when its table is written
      if (solving && solver_done) begin
        solving     <= 1'b0;
        table_ready <= 1'b1;
        ready_bank  <= solve_bank;
        solve_bank  <= !solve_bank;
        if (solve_bin == 3'd7) begin
          solve_bin   <= '0;
          solve_tbank <= !solve_tbank;
          if (last_solve_tile) begin
            solve_tile  <= '0;
            block_delay <= block_delay + block_step;
            line_delay  <= block_delay + block_step;
          end else begin
            solve_tile <= solve_tile + 8'd1;
            line_delay <= block_delay;
          end
        end else begin
          solve_bin  <= solve_bin + 3'd1;
          line_delay <= line_delay + bin_step;
        end
      end
    end
  end

  assign solver_delay = line_delay;
  assign solver_bank  = solve_bank;

  // Issue pointer, kept across STOP so that it follows the partitions' writers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= 1'b0;
      line_bin    <= '0;
      line_tile   <= '0;
      line_tbank  <= 1'b0;
      line_wbank  <= 1'b0;
      sample      <= '0;
      phase       <= '0;
      tap         <= '0;
      remain      <= '0;
      pulse       <= '0;
      gap         <= '0;
    end else if (array_reset) begin
      line_active <= 1'b0;
      line_bin    <= '0;
      line_tile   <= '0;
      line_tbank  <= 1'b0;
      gap         <= '0;
    end else begin
      if (take_go) begin
        line_bin  <= '0;
        line_tile <= '0;
      end

      // Load the first output of a line at pulse slot -2
      if (line_go) begin
        line_active <= 1'b1;
        line_wbank  <= ready_bank;
        sample      <= '0;
        phase       <= '0;
        tap         <= -8'sd3;
        remain      <= 9'(first_interval);
        pulse       <= pulse_mask;
      end

      // Step the output position by 16 units, with remain holding the distance to the next pulse time.
      // One pulse a step is enough, because the geometry check keeps every interval at 16 units or more.
      if (issue) begin
        sample <= sample + 9'd1;
        phase  <= (phase + 5'd1) & phase_mask;
        if (remain_step <= 9'sd0) begin
          remain <= remain_step + 9'(next_interval);
          pulse  <= (pulse + 3'd1) & pulse_mask;
          tap    <= tap + 8'd1;
        end else begin
          remain <= remain_step;
        end
        if (last_sample) begin
          line_active <= 1'b0;
          if (line_bin == 3'd7) begin
            line_bin   <= '0;
            line_tbank <= !line_tbank;
            line_tile  <= last_block_tile ? 8'd0 : line_tile + 8'd1;
          end else begin
            line_bin <= line_bin + 3'd1;
          end
        end
      end

      if (issue) begin
        gap <= SPACING_GAP;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
    end
  end

  // Drive the command to the partitions from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      seq_bin   <= '0;
      seq_tap   <= '0;
      seq_phase <= '0;
      seq_tbank <= 1'b0;
      seq_wbank <= 1'b0;
      seq_fresh <= 1'b0;
      seq_last  <= 1'b0;
    end else begin
      seq_valid <= issue && !array_reset;
      if (issue) begin
        seq_bin   <= line_bin;
        seq_tap   <= tap;
        seq_phase <= phase;
        seq_tbank <= line_tbank;
        seq_wbank <= line_wbank;
        seq_fresh <= (line_tile == 8'd0);
        seq_last  <= last_sample && (line_bin == 3'd7);
      end
    end
  end

  // Count buffer credits and commands in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit   <= DEPTH;
      inflight <= '0;
      previous <= '0;
    end else if (array_reset) begin
      credit   <= DEPTH;
      inflight <= '0;
      previous <= '0;
    end else begin
      credit   <= credit - 5'(issue) + 5'(release_credit);
      inflight <= inflight + 5'(issue) - 5'(sum_write);
      if (line_go) begin
        previous <= inflight - 5'(sum_write);
      end else if (sum_write && previous != 5'd0) begin
        previous <= previous - 5'd1;
      end
    end
  end

  // Report an idle engine to the power controller
  always_comb begin
    drained = !line_active && (line_bin == 3'd0) && !(running && tile_ready[line_tbank]);
    drained = drained && (inflight == 5'd0) && buffer_empty && !solver_busy && !solver_start;
  end

endmodule
