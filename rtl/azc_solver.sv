// Weight solver

// The lane count does not change the table layout, so LANES is not used here.
module azc_solver #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [3:0]   period,
  input  logic [17:0]  loading,
  input  logic [15:0]  delay,
  input  logic [15:0]  pulse_len,
  input  logic [127:0] intervals,
  input  logic [63:0]  positions,
  input  logic         bank,
  output logic         busy,
  output logic         done,
  output logic [10:0]  cycles,
  output logic         wt_valid,
  output logic         wt_bank,
  output logic [6:0]   wt_addr,
  output logic [127:0] wt_data
);

  // Schedule of one line: cycle after start at which an operation is selected; it issues one cycle later
  localparam int FACTOR_FIRST = 6;
  localparam int FACTOR_LAST  = 49;
  localparam int GAIN0_FIRST  = 53;
  localparam int GAIN1_FIRST  = 63;
  localparam int SCALE0_FIRST = 74;
  localparam int WINDOW0      = 76;
  localparam int LINE_BASE    = 91;

  // Ring slots of the factor sets
  localparam logic [3:0] L10 = 4'd0;
  localparam logic [3:0] L20 = 4'd1;
  localparam logic [3:0] L21 = 4'd2;
  localparam logic [3:0] L30 = 4'd3;
  localparam logic [3:0] L31 = 4'd4;
  localparam logic [3:0] L32 = 4'd5;
  localparam logic [3:0] D0  = 4'd6;
  localparam logic [3:0] D1  = 4'd7;
  localparam logic [3:0] D2  = 4'd8;
  localparam logic [3:0] D3  = 4'd9;
  localparam logic [3:0] U0  = 4'd10;
  localparam logic [3:0] U1  = 4'd11;
  localparam logic [3:0] U2  = 4'd12;
  localparam logic [3:0] U3  = 4'd13;

  // Operand sources
  typedef enum logic [4:0] {
    SRC_ZERO,
    SRC_RING,
    SRC_SET,
    SRC_ENTRY,
    SRC_DIAGONAL,
    SRC_NU1,
    SRC_NU2,
    SRC_NU3,
    SRC_R0,
    SRC_R1,
    SRC_R2,
    SRC_R3,
    SRC_Y,
    SRC_Y0,
    SRC_INVERSE,
    SRC_SUM,
    SRC_SCALE,
    SRC_Z
  } source_t;

  // Result destinations, in the tag: {kind[1:0], index[3:0]}
  localparam logic [1:0] TO_NONE  = 2'd0;
  localparam logic [1:0] TO_RING  = 2'd1;
  localparam logic [1:0] TO_RECIP = 2'd2;
  localparam logic [1:0] TO_LOOP  = 2'd3;

  localparam logic [3:0] LOOP_Y    = 4'd0;
  localparam logic [3:0] LOOP_Z0   = 4'd0;
  localparam logic [3:0] LOOP_E0   = 4'd4;
  localparam logic [3:0] LOOP_GAIN = 4'd8;
  localparam logic [3:0] LOOP_W0   = 4'd0;

  typedef struct packed {
    logic       valid;
    source_t    coef;
    logic [3:0] coef_slot;
    logic [1:0] coef_chain;
    logic       coef_conj;
    source_t    data;
    logic [3:0] data_slot;
    logic [1:0] data_chain;
    source_t    init;
    logic [3:0] init_slot;
    logic [1:0] init_chain;
    logic       negate;
    logic       first;
    logic       init_negate;
    logic [1:0] accumulator;
    logic [1:0] shift;
    logic       narrow;
    logic [5:0] tag;
  } operation_t;

  // Line control
  logic [10:0] count;
  logic [1:0]  rotation;
  logic [3:0]  period_held;
  logic [10:0] line_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      count    <= '0;
      rotation <= '0;
      wt_bank  <= 1'b0;
      done     <= 1'b0;
      cycles   <= '0;
    end else begin
      rotation <= rotation + 2'd1;
      done     <= 1'b0;
      if (start && !busy) begin
        busy    <= 1'b1;
        count   <= 11'd1;
        wt_bank <= bank;
      end else if (busy) begin
        count <= count + 11'd1;
        if (count == line_cycles - 11'd1) begin
          busy   <= 1'b0;
          done   <= 1'b1;
          cycles <= line_cycles;
        end
      end
    end
  end

  // Snapshot of the line inputs
  logic [17:0] loading_held;
  logic [15:0] delay_held;
  logic [15:0] pulse_held;
  logic [127:0] intervals_held;
  logic [63:0]  positions_held;

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      period_held    <= period;
      loading_held   <= loading;
      delay_held     <= delay;
      pulse_held     <= pulse_len;
      intervals_held <= intervals;
      positions_held <= positions;
    end
  end
  assign line_cycles = 11'(LINE_BASE) + 11'({period_held, 7'd0}) - 11'({period_held, 5'd0});

  // Geometry
  logic [7:0]         interval [8];
  logic signed [15:0] position [4];
  logic [2:0]         period_mask;
  logic [10:0]        times [8];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      interval[g] = intervals_held[16*g +: 8];
    end
    for (int c = 0; c < 4; c++) begin
      position[c] = positions_held[16*c +: 16];
    end
    period_mask = 3'(period_held - 4'd1);
    times[0] = '0;
    for (int g = 1; g < 8; g++) begin
      times[g] = times[g-1] + 11'(interval[g-1]);
    end
  end

  // Gap mask, one pulse a cycle
  logic [7:0]  blind;
  logic [10:0] span;
  logic [2:0]  mask_pulse;
  logic        mask_active;
  logic [7:0]  pulse_blind;

  assign span        = 11'({period_held, 6'd0});
  assign mask_pulse  = 3'(count - 11'd1);
  assign mask_active = busy && count >= 11'd1 && count <= 11'd8 && {1'b0, mask_pulse} < period_held;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [15:0] offset;
      offset = (16'(times[mask_pulse]) + delay_held - 16'(times[k])) & 16'(span - 11'd1);
      pulse_blind[k] = (k < int'(period_held)) && ({1'b0, offset} < {1'b0, pulse_held} ||
                       $signed({2'b0, offset}) > $signed(18'(span) - 18'(pulse_held)));
    end
  end

  always_ff @(posedge clk) begin
    if (mask_active) begin
      blind[mask_pulse] <= |pulse_blind;
    end
  end

  // Loop counter declarations
  logic [7:0] lookup_column;
  logic [2:0] lookup_step;
  logic       lookup_active;
  logic [7:0] column_a;
  logic [2:0] step_a;
  logic       active_a;
  logic [7:0] column_c;
  logic [2:0] step_c;
  logic       active_c;
  logic [4:0] tau;
  logic [7:0] columns;

  // Phase information
  typedef struct packed {
    logic signed [10:0] base0;
    logic signed [10:0] base1;
    logic signed [10:0] base2;
    logic signed [10:0] base3;
    logic [3:0]         masked;
    logic [1:0]         chain;
  } phase_t;

  logic [2:0]  walk_pulse;
  logic [7:0]  walk_offset;
  phase_t      walk_info;
  phase_t      phase_previous;
  phase_t      phase_current;
  phase_t      phase_next;
  phase_t      phase_after;
  logic        walk_step;
  logic        window_start;

  always_comb begin
    logic [2:0] pulse_before;
    logic [2:0] pulse_after;
    logic [2:0] pulse_second;
    logic [2:0] count_taps;
    pulse_before = (walk_pulse - 3'd1) & period_mask;
    pulse_after  = (walk_pulse + 3'd1) & period_mask;
    pulse_second = (walk_pulse + 3'd2) & period_mask;
    walk_info.base0  = 11'(walk_offset) + 11'(interval[pulse_before]);
    walk_info.base1  = 11'(walk_offset);
    walk_info.base2  = 11'(walk_offset) - 11'(interval[walk_pulse]);
    walk_info.base3  = 11'(walk_offset) - 11'(interval[walk_pulse]) - 11'(interval[pulse_after]);
    walk_info.masked = {blind[pulse_second], blind[pulse_after], blind[walk_pulse], blind[pulse_before]};
    count_taps = 3'(!blind[pulse_before]) + 3'(!blind[walk_pulse]) + 3'(!blind[pulse_after]) + 3'(!blind[pulse_second]);
    walk_info.chain  = 2'(count_taps - 3'd1);
  end

  assign window_start = busy && (count == 11'(WINDOW0 - 1) || (active_a && tau == 5'd23));
  assign walk_step    = (busy && (count == 11'd10 || count == 11'd11)) || window_start;

  always_ff @(posedge clk) begin
    if (busy && count == 11'd9) begin
      walk_pulse  <= 3'((period_held - 4'd2) & 4'(period_mask));
      walk_offset <= '0;
    end else if (walk_step) begin
      if (9'(walk_offset) + 9'd16 >= 9'(interval[walk_pulse])) begin
        walk_offset <= walk_offset + 8'd16 - interval[walk_pulse];
        walk_pulse  <= (walk_pulse + 3'd1) & period_mask;
      end else begin
        walk_offset <= walk_offset + 8'd16;
      end
    end
    if (walk_step) begin
      phase_after    <= walk_info;
      phase_next     <= phase_after;
      phase_current  <= phase_next;
      phase_previous <= phase_current;
    end
  end

  // Loop counters: lookup port, units A and B, unit C

  assign columns = {period_held, 4'd0};

  always_ff @(posedge clk) begin
    if (busy && count == 11'(WINDOW0 - 5)) begin
      lookup_column <= '0;
      lookup_step   <= '0;
      lookup_active <= 1'b1;
    end else if (lookup_active) begin
      lookup_step <= lookup_step == 3'd5 ? 3'd0 : lookup_step + 3'd1;
      if (lookup_step == 3'd5) begin
        lookup_column <= lookup_column + 8'd1;
      end
    end
    if (busy && count == 11'(WINDOW0 - 1)) begin
      column_a <= '0;
      step_a   <= '0;
      tau      <= '0;
      active_a <= 1'b1;
    end else if (active_a) begin
      step_a <= step_a == 3'd5 ? 3'd0 : step_a + 3'd1;
      tau    <= tau == 5'd23 ? 5'd0 : tau + 5'd1;
      if (step_a == 3'd5) begin
        column_a <= column_a + 8'd1;
      end
    end
    if (busy && count == 11'(WINDOW0 + 9)) begin
      column_c <= '0;
      step_c   <= '0;
      active_c <= 1'b1;
    end else if (active_c) begin
      step_c <= step_c == 3'd5 ? 3'd0 : step_c + 3'd1;
      if (step_c == 3'd5) begin
        column_c <= column_c + 8'd1;
      end
    end
    if (!busy) begin
      lookup_active <= 1'b0;
      active_a      <= 1'b0;
      active_c      <= 1'b0;
    end
  end

  // Phase information by distance from the window of unit A
  function automatic phase_t phase_at(input logic signed [8:0] distance);
    case (distance)
      -9'sd1:  return phase_previous;
      9'sd0:   return phase_current;
      9'sd1:   return phase_next;
      default: return phase_after;
    endcase
  endfunction

  logic signed [8:0] window_a;
  assign window_a = active_a ? $signed({3'b0, column_a[7:2]}) : -9'sd1;

  function automatic logic signed [10:0] base_of(input phase_t info, input logic [1:0] tap);
    case (tap)
      2'd0:    return info.base0;
      2'd1:    return info.base1;
      2'd2:    return info.base2;
      default: return info.base3;
    endcase
  endfunction

  // Kernel lookups: port A for the forward substitution, two ports for the phase sums
  logic signed [16:0] port_a_base;
  logic signed [15:0] port_a_position;
  logic               port_a_masked;
  logic signed [16:0] port_s_base [2];
  logic signed [15:0] port_s_position;
  logic               port_s_masked [2];
  logic signed [16:0] tap_a_base;
  logic signed [15:0] tap_a_position;
  logic               tap_a_masked;
  logic signed [15:0] tap_a_i;
  logic signed [15:0] tap_a_q;
  logic signed [16:0] tap_s_base [2];
  logic signed [15:0] tap_s_position;
  logic               tap_s_masked [2];
  logic signed [15:0] tap_s_i [2];
  logic signed [15:0] tap_s_q [2];

  azc_solver_tap u_tap_a (
    .clk      (clk),
    .base     (port_a_base),
    .position (port_a_position),
    .masked   (port_a_masked),
    .kernel_i (tap_a_i),
    .kernel_q (tap_a_q)
  );

  azc_solver_tap u_tap_s0 (
    .clk      (clk),
    .base     (port_s_base[0]),
    .position (port_s_position),
    .masked   (port_s_masked[0]),
    .kernel_i (tap_s_i[0]),
    .kernel_q (tap_s_q[0])
  );

  azc_solver_tap u_tap_s1 (
    .clk      (clk),
    .base     (port_s_base[1]),
    .position (port_s_position),
    .masked   (port_s_masked[1]),
    .kernel_i (tap_s_i[1]),
    .kernel_q (tap_s_q[1])
  );

  // Select the lookups of this cycle
  logic       sum_issue;
  logic       sum_half;
  logic [1:0] sum_channel;
  logic signed [8:0] sum_distance;
  logic       entry_issue;
  logic       r_issue;
  logic [1:0] r_index;

  always_comb begin
    phase_t info;
    info           = phase_current;
    tap_a_base     = '0;
    tap_a_position = '0;
    tap_a_masked   = 1'b1;
    tap_s_base[0]  = '0;
    tap_s_base[1]  = '0;
    tap_s_position = '0;
    tap_s_masked[0] = 1'b1;
    tap_s_masked[1] = 1'b1;
    sum_issue      = 1'b0;
    sum_half       = 1'b0;
    sum_channel    = '0;
    sum_distance   = 9'sd2;
    entry_issue    = 1'b0;
    r_issue        = 1'b0;
    r_index        = lookup_step[1:0];

    // Matrix entries K(D_j - D_i): (1,0) (3,0) (3,1), then (3,2) (2,0) (2,1); the sum ports share one position
    if (busy && (count == 11'd1 || count == 11'd2)) begin
      entry_issue    = 1'b1;
      tap_a_masked   = 1'b0;
      tap_s_masked[0] = 1'b0;
      tap_s_masked[1] = 1'b0;
      tap_s_base[0]  = 17'(position[0]);
      tap_s_base[1]  = 17'(position[1]);
      if (count == 11'd1) begin
        tap_a_base     = 17'(position[0]);
        tap_a_position = position[1];
        tap_s_position = position[3];
      end else begin
        tap_a_base     = 17'(position[2]);
        tap_a_position = position[3];
        tap_s_position = position[2];
      end
    end

    // Right-hand sides of unit A: channel r_index of column lookup_column
    if (lookup_active && lookup_step < 3'd4 && lookup_column < columns) begin
      r_issue = 1'b1;
      info = phase_at($signed({3'b0, lookup_column[7:2]}) - window_a);
      tap_a_base     = 17'(base_of(info, lookup_column[1:0]));
      tap_a_position = position[lookup_step[1:0]];
      tap_a_masked   = info.masked[lookup_column[1:0]];
    end

    // Phase sums ahead of the gain products
    if (busy) begin
      if (count >= 11'(GAIN0_FIRST - 4) && count <= 11'(GAIN0_FIRST + 3)) begin
        sum_issue    = 1'b1;
        sum_half     = count[0] == 1'b0;
        sum_channel  = 2'((count - 11'(GAIN0_FIRST - 4)) >> 1);
        sum_distance = 9'sd1;
      end else if (count >= 11'(GAIN1_FIRST - 4) && count <= 11'(GAIN1_FIRST + 3)) begin
        sum_issue    = 1'b1;
        sum_half     = count[0] == 1'b0;
        sum_channel  = 2'((count - 11'(GAIN1_FIRST - 4)) >> 1);
        sum_distance = 9'sd2;
      end else if (active_a) begin
        case (tau)
          5'd1, 5'd2:  begin sum_issue = 1'b1; sum_channel = 2'd0; end
          5'd3, 5'd4:  begin sum_issue = 1'b1; sum_channel = 2'd1; end
          5'd7, 5'd8:  begin sum_issue = 1'b1; sum_channel = 2'd2; end
          5'd9, 5'd10: begin sum_issue = 1'b1; sum_channel = 2'd3; end
          default:     sum_issue = 1'b0;
        endcase
        sum_half     = tau == 5'd2 || tau == 5'd4 || tau == 5'd8 || tau == 5'd10;
        sum_distance = 9'sd2;
      end
    end
    if (sum_issue) begin
      info = phase_at(sum_distance);
      tap_s_position  = position[sum_channel];
      tap_s_base[0]   = 17'(sum_half ? info.base2 : info.base0);
      tap_s_base[1]   = 17'(sum_half ? info.base3 : info.base1);
      tap_s_masked[0] = sum_half ? info.masked[2] : info.masked[0];
      tap_s_masked[1] = sum_half ? info.masked[3] : info.masked[1];
    end
  end

  // Lookup controls, registered one cycle ahead of the ports
  logic               entry_issued;
  logic               entry_second;
  logic               r_issued;
  logic [1:0]         r_issued_index;
  logic               sum_issued;
  logic               sum_issued_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_issued <= 1'b0;
      r_issued     <= 1'b0;
      sum_issued   <= 1'b0;
    end else begin
      entry_issued <= entry_issue;
      r_issued     <= r_issue;
      sum_issued   <= sum_issue;
    end
  end

  always_ff @(posedge clk) begin
    port_a_base      <= tap_a_base;
    port_a_position  <= tap_a_position;
    port_a_masked    <= tap_a_masked;
    port_s_base[0]   <= tap_s_base[0];
    port_s_base[1]   <= tap_s_base[1];
    port_s_position  <= tap_s_position;
    port_s_masked[0] <= tap_s_masked[0];
    port_s_masked[1] <= tap_s_masked[1];
    entry_second     <= count == 11'd2;
    r_issued_index   <= r_index;
    sum_issued_half  <= sum_half;
  end

  // Lookup results
  logic signed [15:0] entry_i [6];
  logic signed [15:0] entry_q [6];
  logic signed [15:0] rhs_i [4];
  logic signed [15:0] rhs_q [4];
  logic               entry_pending;
  logic               entry_pending_second;
  logic               r_pending;
  logic [1:0]         r_pending_index;
  logic               sum_pending;
  logic               sum_pending_half;
  logic               sum_partial_pending;
  logic               sum_partial_half;
  logic signed [15:0] sum_lookup_i [2];
  logic signed [15:0] sum_lookup_q [2];
  logic signed [17:0] sum_partial_i;
  logic signed [17:0] sum_partial_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_pending       <= 1'b0;
      r_pending           <= 1'b0;
      sum_pending         <= 1'b0;
      sum_partial_pending <= 1'b0;
    end else begin
      entry_pending       <= entry_issued;
      r_pending           <= r_issued;
      sum_pending         <= sum_issued;
      sum_partial_pending <= sum_pending;
    end
  end

  always_ff @(posedge clk) begin
    r_pending_index  <= r_issued_index;
    sum_pending_half <= sum_issued_half;
    entry_pending_second <= entry_second;
    sum_partial_half <= sum_pending_half;
    if (entry_pending) begin
      if (!entry_pending_second) begin
        entry_i[0] <= tap_a_i;     entry_q[0] <= tap_a_q;
        entry_i[2] <= tap_s_i[0];  entry_q[2] <= tap_s_q[0];
        entry_i[4] <= tap_s_i[1];  entry_q[4] <= tap_s_q[1];
      end else begin
        entry_i[5] <= tap_a_i;     entry_q[5] <= tap_a_q;
        entry_i[1] <= tap_s_i[0];  entry_q[1] <= tap_s_q[0];
        entry_i[3] <= tap_s_i[1];  entry_q[3] <= tap_s_q[1];
      end
    end
    if (r_pending) begin
      rhs_i[r_pending_index] <= tap_a_i;
      rhs_q[r_pending_index] <= tap_a_q;
    end
    if (sum_pending) begin
      sum_lookup_i[0] <= tap_s_i[0];
      sum_lookup_q[0] <= tap_s_q[0];
      sum_lookup_i[1] <= tap_s_i[1];
      sum_lookup_q[1] <= tap_s_q[1];
    end
    if (sum_partial_pending) begin
      if (!sum_partial_half) begin
        sum_partial_i <= 18'(sum_lookup_i[0]) + 18'(sum_lookup_i[1]);
        sum_partial_q <= 18'(sum_lookup_q[0]) + 18'(sum_lookup_q[1]);
      end else begin
        sum_i <= sum_partial_i + 18'(sum_lookup_i[0]) + 18'(sum_lookup_i[1]);
        sum_q <= sum_partial_q + 18'(sum_lookup_q[0]) + 18'(sum_lookup_q[1]);
      end
    end
  end

  // Factor sets: one ring of four chains per slot, turning every cycle; chain p holds tap count p + 1
  logic signed [17:0] ring_i [14][4];
  logic signed [17:0] ring_q [14][4];
  logic               ring_write [14];
  logic signed [17:0] ring_write_i [14];
  logic signed [17:0] ring_write_q [14];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 14; slot++) begin
      ring_i[slot][0] <= ring_write[slot] ? ring_write_i[slot] : ring_i[slot][1];
      ring_i[slot][1] <= ring_i[slot][2];
      ring_i[slot][2] <= ring_i[slot][3];
      ring_i[slot][3] <= ring_i[slot][0];
      if (slot < D0 || slot > D3) begin
        ring_q[slot][0] <= ring_write[slot] ? ring_write_q[slot] : ring_q[slot][1];
        ring_q[slot][1] <= ring_q[slot][2];
        ring_q[slot][2] <= ring_q[slot][3];
        ring_q[slot][3] <= ring_q[slot][0];
      end else begin
        ring_q[slot][0] <= '0;
        ring_q[slot][1] <= '0;
        ring_q[slot][2] <= '0;
        ring_q[slot][3] <= '0;
      end
    end
  end

  // Matrix entries of the chain at the ring head
  logic [2:0]         head_taps;
  logic signed [17:0] head_entry_i [6];
  logic signed [17:0] head_entry_q [6];
  logic signed [17:0] head_diagonal;
  logic signed [17:0] nu1_i;
  logic signed [17:0] nu1_q;
  logic signed [17:0] nu2_i;
  logic signed [17:0] nu2_q;
  logic signed [17:0] nu3_i;
  logic signed [17:0] nu3_q;

  function automatic logic signed [17:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd131071) begin
      return 18'sd131071;
    end else if (value < -22'sd131072) begin
      return -18'sd131072;
    end else begin
      return value[17:0];
    end
  endfunction

  function automatic logic signed [17:0] scale_entry(input logic signed [15:0] value, input logic [2:0] taps);
    logic signed [19:0] product;
    product = 20'(value) * $signed({1'b0, taps});
    return 18'((product + 20'sd1) >>> 1);
  endfunction

  always_comb begin
    head_taps = 3'(rotation) + 3'd1;
    for (int e = 0; e < 6; e++) begin
      head_entry_i[e] = scale_entry(entry_i[e], head_taps);
      head_entry_q[e] = scale_entry(entry_q[e], head_taps);
    end
    head_diagonal = saturate(22'({head_taps, 13'd0}) + 22'(loading_held));
    nu1_i = saturate(22'sd8192 - 22'(ring_i[L10][0]));
    nu1_q = saturate(-22'(ring_q[L10][0]));
    nu2_i = saturate(22'sd8192 + 22'(ring_i[L20][0]) - 22'(ring_i[L21][0]));
    nu2_q = saturate(22'(ring_q[L20][0]) - 22'(ring_q[L21][0]));
    nu3_i = saturate(22'sd8192 + 22'(ring_i[L30][0]) + 22'(ring_i[L31][0]) - 22'(ring_i[L32][0]));
    nu3_q = saturate(22'(ring_q[L30][0]) + 22'(ring_q[L31][0]) - 22'(ring_q[L32][0]));
  end

  // Operation builders
  function automatic operation_t nop();
    operation_t op;
    op = '0;
    op.coef = SRC_ZERO;
    op.data = SRC_ZERO;
    op.init = SRC_ZERO;
    op.shift = 2'd1;
    return op;
  endfunction

  function automatic operation_t factor_op(input source_t coef, input logic [3:0] coef_slot, input logic coef_conj,
                                           input source_t data, input logic [3:0] data_slot,
                                           input source_t init, input logic [3:0] init_slot,
                                           input logic negate, input logic init_negate,
                                           input logic [1:0] kind, input logic [3:0] index,
                                           input logic [1:0] chain);
    operation_t op;
    op = nop();
    op.valid       = 1'b1;
    op.coef        = coef;
    op.coef_slot   = coef_slot;
    op.coef_chain  = chain;
    op.coef_conj   = coef_conj;
    op.data        = data;
    op.data_slot   = data_slot;
    op.data_chain  = chain;
    op.init        = init;
    op.init_slot   = init_slot;
    op.init_chain  = chain;
    op.negate      = negate;
    op.first       = 1'b1;
    op.init_negate = init_negate;
    op.shift       = 2'd1;
    op.tag         = {kind, index};
    return op;
  endfunction

  // Factor program: step s of the chain at the ring head is selected at cycle 2 + 4 s + chain offset
  logic       factor_active;
  logic [3:0] factor_step;
  operation_t factor_a;
  operation_t factor_b;
  operation_t factor_c;

  assign factor_active = busy && count >= 11'(FACTOR_FIRST) && count <= 11'(FACTOR_LAST);
  assign factor_step   = 4'((count - 11'd2) >> 2);

  always_comb begin
    logic [1:0] h;
    h = rotation;
    factor_a = nop();
    factor_b = nop();
    factor_c = nop();
    if (factor_active) begin
      case (factor_step)
        4'd1: begin
          factor_a = factor_op(SRC_ENTRY, 4'd0, 1'b0, SRC_RING, D0, SRC_ZERO, 0, 1'b0, 1'b0, TO_RING, L10, h);
          factor_b = factor_op(SRC_ENTRY, 4'd1, 1'b0, SRC_RING, D0, SRC_ZERO, 0, 1'b0, 1'b0, TO_RING, L20, h);
          factor_c = factor_op(SRC_ENTRY, 4'd2, 1'b0, SRC_RING, D0, SRC_ZERO, 0, 1'b0, 1'b0, TO_RING, L30, h);
        end
        4'd2: begin
          factor_a = factor_op(SRC_RING, L10, 1'b1, SRC_ENTRY, 4'd0, SRC_DIAGONAL, 0, 1'b1, 1'b0, TO_RECIP, 4'd1, h);
          factor_b = factor_op(SRC_RING, L10, 1'b1, SRC_ENTRY, 4'd1, SRC_ENTRY, 4'd3, 1'b1, 1'b0, TO_RING, U0, h);
          factor_c = factor_op(SRC_RING, L10, 1'b1, SRC_ENTRY, 4'd2, SRC_ENTRY, 4'd4, 1'b1, 1'b0, TO_RING, U2, h);
        end
        4'd3: begin
          factor_a = factor_op(SRC_RING, L20, 1'b1, SRC_ENTRY, 4'd1, SRC_DIAGONAL, 0, 1'b1, 1'b0, TO_RING, D2, h);
          factor_b = factor_op(SRC_RING, L20, 1'b1, SRC_ENTRY, 4'd2, SRC_ENTRY, 4'd5, 1'b1, 1'b0, TO_RING, U3, h);
          factor_c = factor_op(SRC_RING, L30, 1'b1, SRC_ENTRY, 4'd2, SRC_DIAGONAL, 0, 1'b1, 1'b0, TO_RING, D3, h);
        end
        4'd4: begin
          factor_a = factor_op(SRC_RING, U0, 1'b0, SRC_RING, D1, SRC_ZERO, 0, 1'b0, 1'b0, TO_RING, L21, h);
          factor_b = factor_op(SRC_RING, U2, 1'b0, SRC_RING, D1, SRC_ZERO, 0, 1'b0, 1'b0, TO_RING, L31, h);
          factor_c = factor_op(SRC_NU1, 0, 1'b0, SRC_RING, D1, SRC_ZERO, 0, 1'b0, 1'b0, TO_RING, U1, h);
        end
        4'd5: begin
          factor_a = factor_op(SRC_RING, L21, 1'b1, SRC_RING, U0, SRC_RING, D2, 1'b1, 1'b0, TO_RECIP, 4'd2, h);
          factor_b = factor_op(SRC_RING, L21, 1'b1, SRC_RING, U2, SRC_RING, U3, 1'b1, 1'b0, TO_RING, U3, h);
          factor_c = factor_op(SRC_RING, L31, 1'b1, SRC_RING, U2, SRC_RING, D3, 1'b1, 1'b0, TO_RING, D3, h);
        end
        4'd6: begin
          factor_a = factor_op(SRC_RING, L21, 1'b0, SRC_RING, L10, SRC_RING, L20, 1'b0, 1'b1, TO_RING, L20, h);
          factor_b = factor_op(SRC_RING, L10, 1'b1, SRC_RING, U1, SRC_RING, D0, 1'b1, 1'b0, TO_RING, U0, h);
        end
        4'd7: begin
          factor_a = factor_op(SRC_RING, U3, 1'b0, SRC_RING, D2, SRC_ZERO, 0, 1'b0, 1'b0, TO_RING, L32, h);
          factor_b = factor_op(SRC_NU2, 0, 1'b0, SRC_RING, D2, SRC_ZERO, 0, 1'b0, 1'b0, TO_RING, U2, h);
        end
        4'd8: begin
          factor_a = factor_op(SRC_RING, L32, 1'b1, SRC_RING, U3, SRC_RING, D3, 1'b1, 1'b0, TO_RECIP, 4'd3, h);
          factor_b = factor_op(SRC_RING, L32, 1'b0, SRC_RING, L21, SRC_RING, L31, 1'b0, 1'b1, TO_RING, L31, h);
          factor_c = factor_op(SRC_RING, L31, 1'b0, SRC_RING, L10, SRC_RING, L30, 1'b0, 1'b1, TO_RING, L30, h);
        end
        4'd9: begin
          factor_a = factor_op(SRC_RING, L32, 1'b0, SRC_RING, L20, SRC_RING, L30, 1'b1, 1'b0, TO_RING, L30, h);
          factor_b = factor_op(SRC_RING, L21, 1'b1, SRC_RING, U2, SRC_RING, U1, 1'b1, 1'b0, TO_RING, U1, h);
          factor_c = factor_op(SRC_RING, L20, 1'b1, SRC_RING, U2, SRC_RING, U0, 1'b0, 1'b0, TO_RING, U0, h);
        end
        4'd10: begin
          factor_a = factor_op(SRC_NU3, 0, 1'b0, SRC_RING, D3, SRC_ZERO, 0, 1'b0, 1'b0, TO_RING, U3, h);
        end
        4'd11: begin
          factor_a = factor_op(SRC_RING, L30, 1'b1, SRC_RING, U3, SRC_RING, U0, 1'b0, 1'b0, TO_RING, U0, h);
          factor_b = factor_op(SRC_RING, L31, 1'b1, SRC_RING, U3, SRC_RING, U1, 1'b0, 1'b0, TO_RING, U1, h);
          factor_c = factor_op(SRC_RING, L32, 1'b1, SRC_RING, U3, SRC_RING, U2, 1'b1, 1'b0, TO_RING, U2, h);
        end
        default: begin
        end
      endcase
    end
  end

  // Unit A: factor program, then the forward substitution y = L^-1 r in dot-product order
  operation_t op_a;

  always_comb begin
    phase_t info;
    info = phase_current;
    op_a = factor_a;
    if (active_a && column_a < columns) begin
      info = phase_current;
      op_a = nop();
      op_a.valid      = 1'b1;
      op_a.coef       = SRC_SET;
      op_a.coef_chain = info.chain;
      op_a.shift      = 2'd2;
      op_a.tag        = {TO_NONE, 4'd0};
      case (step_a)
        3'd0: begin op_a.coef_slot = L10; op_a.negate = 1'b1; op_a.data = SRC_R0; op_a.first = 1'b1; op_a.init = SRC_R1; op_a.tag = {TO_LOOP, LOOP_Y}; end
        3'd1: begin op_a.coef_slot = L20; op_a.data = SRC_R0; op_a.first = 1'b1; op_a.init = SRC_R2; end
        3'd2: begin op_a.coef_slot = L21; op_a.negate = 1'b1; op_a.data = SRC_R1; op_a.tag = {TO_LOOP, LOOP_Y}; end
        3'd3: begin op_a.coef_slot = L30; op_a.data = SRC_R0; op_a.first = 1'b1; op_a.init = SRC_R3; end
        3'd4: begin op_a.coef_slot = L31; op_a.data = SRC_R1; end
        default: begin op_a.coef_slot = L32; op_a.negate = 1'b1; op_a.data = SRC_R2; op_a.tag = {TO_LOOP, LOOP_Y}; end
      endcase
    end
  end

  // Unit B: factor program, phase gains, scale factors and the scaling z = e y
  operation_t op_b;

  always_comb begin
    phase_t info;
    logic [7:0] column_before;
    op_b = factor_b;
    column_before = column_a - 8'd1;
    info = phase_current;
    if (busy && ((count >= 11'(GAIN0_FIRST) && count <= 11'(GAIN0_FIRST + 6) && count[0] == 1'b1) ||
                 (count >= 11'(GAIN1_FIRST) && count <= 11'(GAIN1_FIRST + 6) && count[0] == 1'b1))) begin
      info = count < 11'(GAIN1_FIRST) ? phase_next : phase_after;
      op_b = nop();
      op_b.valid       = 1'b1;
      op_b.coef        = SRC_SET;
      op_b.coef_slot   = count < 11'(GAIN1_FIRST) ? 4'(U0 + 32'((count - 11'(GAIN0_FIRST)) >> 1))
                                                  : 4'(U0 + 32'((count - 11'(GAIN1_FIRST)) >> 1));
      op_b.coef_chain  = info.chain;
      op_b.coef_conj   = 1'b1;
      op_b.data        = SRC_SUM;
      op_b.first       = count == 11'(GAIN0_FIRST) || count == 11'(GAIN1_FIRST);
      op_b.accumulator = 2'd1;
      op_b.shift       = 2'd2;
      op_b.tag         = (count == 11'(GAIN0_FIRST + 6) || count == 11'(GAIN1_FIRST + 6)) ? {TO_LOOP, LOOP_GAIN} : {TO_NONE, 4'd0};
    end else if (busy && count >= 11'(SCALE0_FIRST) && count <= 11'(WINDOW0)) begin
      info = count < 11'(WINDOW0) ? phase_next : phase_current;
      op_b = nop();
      op_b.valid      = 1'b1;
      op_b.coef       = SRC_SET;
      op_b.coef_slot  = 4'(D0 + 32'(count - 11'(SCALE0_FIRST)));
      op_b.coef_chain = info.chain;
      op_b.data       = SRC_INVERSE;
      op_b.first      = 1'b1;
      op_b.tag        = {TO_LOOP, 4'(LOOP_E0 + 4'(count - 11'(SCALE0_FIRST)))};
    end else if (active_a) begin
      op_b = nop();
      op_b.first = 1'b1;
      if (step_a == 3'd2 && column_a < columns) begin
        op_b.valid = 1'b1; op_b.coef = SRC_SCALE; op_b.coef_slot = 4'd0; op_b.data = SRC_Y0;
        op_b.tag = {TO_LOOP, 4'(LOOP_Z0 + 4'd0)};
      end else if (step_a == 3'd4 && column_a < columns) begin
        op_b.valid = 1'b1; op_b.coef = SRC_SCALE; op_b.coef_slot = 4'd1; op_b.data = SRC_Y;
        op_b.tag = {TO_LOOP, 4'(LOOP_Z0 + 4'd1)};
      end else if (step_a == 3'd0 && column_a != 8'd0 && column_before < columns) begin
        op_b.valid = 1'b1; op_b.coef = SRC_SCALE; op_b.coef_slot = 4'd2; op_b.data = SRC_Y;
        op_b.tag = {TO_LOOP, 4'(LOOP_Z0 + 4'd2)};
      end else if (step_a == 3'd3 && column_a != 8'd0 && column_before < columns) begin
        op_b.valid = 1'b1; op_b.coef = SRC_SCALE; op_b.coef_slot = 4'd3; op_b.data = SRC_Y;
        op_b.tag = {TO_LOOP, 4'(LOOP_Z0 + 4'd3)};
      end else begin
        case (tau)
          5'd1: begin
            info = phase_current;
            op_b.valid = 1'b1; op_b.coef = SRC_SET; op_b.coef_slot = D3; op_b.coef_chain = info.chain;
            op_b.data = SRC_INVERSE; op_b.tag = {TO_LOOP, 4'(LOOP_E0 + 4'd3)};
          end
          5'd17, 5'd19, 5'd23: begin
            info = phase_next;
            op_b.valid = 1'b1; op_b.coef = SRC_SET; op_b.coef_chain = info.chain; op_b.data = SRC_INVERSE;
            op_b.coef_slot = tau == 5'd17 ? 4'(D0) : (tau == 5'd19 ? 4'(D1) : 4'(D2));
            op_b.tag = {TO_LOOP, tau == 5'd17 ? 4'(LOOP_E0) : (tau == 5'd19 ? 4'(LOOP_E0 + 4'd1) : 4'(LOOP_E0 + 4'd2))};
          end
          5'd5, 5'd7, 5'd11, 5'd13: begin
            info = phase_after;
            op_b.valid = 1'b1; op_b.coef = SRC_SET; op_b.coef_conj = 1'b1; op_b.coef_chain = info.chain;
            op_b.data = SRC_SUM; op_b.accumulator = 2'd1; op_b.shift = 2'd2;
            op_b.first = tau == 5'd5;
            op_b.coef_slot = tau == 5'd5 ? 4'(U0) : (tau == 5'd7 ? 4'(U1) : (tau == 5'd11 ? 4'(U2) : 4'(U3)));
            op_b.tag = tau == 5'd13 ? {TO_LOOP, LOOP_GAIN} : {TO_NONE, 4'd0};
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Unit C: factor program, then the back substitution w = L^-H z in axpy order
  operation_t op_c;

  always_comb begin
    phase_t info;
    info = phase_current;
    op_c = factor_c;
    if (active_c && column_c < columns) begin
      info = ($signed({3'b0, column_c[7:2]}) == window_a) ? phase_current : phase_previous;
      op_c = nop();
      op_c.valid      = 1'b1;
      op_c.coef       = SRC_SET;
      op_c.coef_chain = info.chain;
      op_c.coef_conj  = 1'b1;
      op_c.shift      = 2'd0;
      op_c.narrow     = 1'b1;
      op_c.data       = SRC_Z;
      op_c.init       = SRC_Z;
      op_c.tag        = {TO_NONE, 4'd0};
      case (step_c)
        3'd0: begin op_c.coef_slot = L10; op_c.negate = 1'b1; op_c.data_slot = 4'd1; op_c.first = 1'b1; op_c.init_slot = 4'd0; op_c.accumulator = 2'd0; end
        3'd1: begin op_c.coef_slot = L20; op_c.data_slot = 4'd2; op_c.accumulator = 2'd0; end
        3'd2: begin op_c.coef_slot = L21; op_c.negate = 1'b1; op_c.data_slot = 4'd2; op_c.first = 1'b1; op_c.init_slot = 4'd1; op_c.accumulator = 2'd1; end
        3'd3: begin op_c.coef_slot = L30; op_c.data_slot = 4'd3; op_c.accumulator = 2'd0; op_c.tag = {TO_LOOP, 4'(LOOP_W0)}; end
        3'd4: begin op_c.coef_slot = L31; op_c.data_slot = 4'd3; op_c.accumulator = 2'd1; op_c.tag = {TO_LOOP, 4'(LOOP_W0 + 4'd1)}; end
        default: begin op_c.coef_slot = L32; op_c.negate = 1'b1; op_c.data_slot = 4'd3; op_c.first = 1'b1; op_c.init_slot = 4'd2; op_c.accumulator = 2'd2; op_c.tag = {TO_LOOP, 4'(LOOP_W0 + 4'd2)}; end
      endcase
    end
  end

  // Loop registers
  logic signed [17:0] y_i;
  logic signed [17:0] y_q;
  logic signed [17:0] z_i [4];
  logic signed [17:0] z_q [4];
  logic signed [17:0] scale_i [4];
  logic signed [17:0] scale_q [4];
  logic signed [17:0] inverse_i;
  logic signed [17:0] inverse_q;

  // Operations are registered one cycle ahead of their issue, so every scheduled event is one cycle later
  operation_t issue_a;
  operation_t issue_b;
  operation_t issue_c;
  logic [1:0] place_a;
  logic [1:0] place_b;
  logic [1:0] place_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_a <= nop();
      issue_b <= nop();
      issue_c <= nop();
    end else begin
      issue_a <= op_a;
      issue_b <= op_b;
      issue_c <= op_c;
    end
  end

  // Ring position of the set each unit reads at issue, when the rings have turned once more
  always_ff @(posedge clk) begin
    place_a <= op_a.coef_chain - rotation - 2'd1;
    place_b <= op_b.coef_chain - rotation - 2'd1;
    place_c <= op_c.coef_chain - rotation - 2'd1;
  end

  // Ring reads: the factor program reads the head, the loop reads chain p at position p - rotation
  function automatic logic signed [35:0] head(input logic [3:0] slot);
    return {ring_i[slot][0], ring_q[slot][0]};
  endfunction

  function automatic logic signed [35:0] set_value(input logic [3:0] slot, input logic [1:0] place);
    return {ring_i[slot][place], ring_q[slot][place]};
  endfunction

  function automatic logic signed [35:0] entry(input logic [2:0] index);
    return {head_entry_i[index], head_entry_q[index]};
  endfunction

  function automatic logic signed [35:0] widen(input logic signed [15:0] value_i, input logic signed [15:0] value_q);
    return {18'(value_i), 18'(value_q)};
  endfunction

  // Operand selection of unit A
  logic signed [35:0] coef_value [3];
  logic signed [35:0] data_value [3];
  logic signed [35:0] init_value [3];

  always_comb begin
    coef_value[0] = '0;
    case (issue_a.coef)
      SRC_SET: begin
        case (issue_a.coef_slot)
          L10:     coef_value[0] = set_value(L10, place_a);
          L20:     coef_value[0] = set_value(L20, place_a);
          L21:     coef_value[0] = set_value(L21, place_a);
          L30:     coef_value[0] = set_value(L30, place_a);
          L31:     coef_value[0] = set_value(L31, place_a);
          default: coef_value[0] = set_value(L32, place_a);
        endcase
      end
      SRC_RING: begin
        case (issue_a.coef_slot)
          L10:     coef_value[0] = head(L10);
          L20:     coef_value[0] = head(L20);
          L21:     coef_value[0] = head(L21);
          L30:     coef_value[0] = head(L30);
          L32:     coef_value[0] = head(L32);
          U0:      coef_value[0] = head(U0);
          default: coef_value[0] = head(U3);
        endcase
      end
      SRC_ENTRY: coef_value[0] = entry(3'd0);
      SRC_NU3:   coef_value[0] = {nu3_i, nu3_q};
      default:   coef_value[0] = '0;
    endcase

    case (issue_a.data)
      SRC_RING: begin
        case (issue_a.data_slot)
          D0:      data_value[0] = head(D0);
          D1:      data_value[0] = head(D1);
          D2:      data_value[0] = head(D2);
          D3:      data_value[0] = head(D3);
          U0:      data_value[0] = head(U0);
          U3:      data_value[0] = head(U3);
          L10:     data_value[0] = head(L10);
          default: data_value[0] = head(L20);
        endcase
      end
      SRC_ENTRY: data_value[0] = issue_a.data_slot[0] ? entry(3'd1) : entry(3'd0);
      SRC_R0:    data_value[0] = widen(rhs_i[0], rhs_q[0]);
      SRC_R1:    data_value[0] = widen(rhs_i[1], rhs_q[1]);
      SRC_R2:    data_value[0] = widen(rhs_i[2], rhs_q[2]);
      default:   data_value[0] = '0;
    endcase

    case (issue_a.init)
      SRC_DIAGONAL: init_value[0] = {head_diagonal, 18'sd0};
      SRC_RING: begin
        case (issue_a.init_slot)
          D2:      init_value[0] = head(D2);
          D3:      init_value[0] = head(D3);
          L20:     init_value[0] = head(L20);
          L30:     init_value[0] = head(L30);
          default: init_value[0] = head(U0);
        endcase
      end
      SRC_R1:  init_value[0] = widen(rhs_i[1], rhs_q[1]);
      SRC_R2:  init_value[0] = widen(rhs_i[2], rhs_q[2]);
      SRC_R3:  init_value[0] = widen(rhs_i[3], rhs_q[3]);
      default: init_value[0] = '0;
    endcase
  end

  // Operand selection of unit B
  always_comb begin
    case (issue_b.coef)
      SRC_SET: begin
        case (issue_b.coef_slot)
          D0:      coef_value[1] = set_value(D0, place_b);
          D1:      coef_value[1] = set_value(D1, place_b);
          D2:      coef_value[1] = set_value(D2, place_b);
          D3:      coef_value[1] = set_value(D3, place_b);
          U0:      coef_value[1] = set_value(U0, place_b);
          U1:      coef_value[1] = set_value(U1, place_b);
          U2:      coef_value[1] = set_value(U2, place_b);
          default: coef_value[1] = set_value(U3, place_b);
        endcase
      end
      SRC_RING: begin
        case (issue_b.coef_slot)
          L10:     coef_value[1] = head(L10);
          L20:     coef_value[1] = head(L20);
          L21:     coef_value[1] = head(L21);
          L31:     coef_value[1] = head(L31);
          L32:     coef_value[1] = head(L32);
          default: coef_value[1] = head(U2);
        endcase
      end
      SRC_ENTRY: coef_value[1] = entry(3'd1);
      SRC_NU2:   coef_value[1] = {nu2_i, nu2_q};
      SRC_SCALE: coef_value[1] = {scale_i[issue_b.coef_slot[1:0]], scale_q[issue_b.coef_slot[1:0]]};
      default:   coef_value[1] = '0;
    endcase

    case (issue_b.data)
      SRC_RING: begin
        case (issue_b.data_slot)
          D0:      data_value[1] = head(D0);
          D1:      data_value[1] = head(D1);
          D2:      data_value[1] = head(D2);
          U1:      data_value[1] = head(U1);
          U2:      data_value[1] = head(U2);
          U3:      data_value[1] = head(U3);
          default: data_value[1] = head(L21);
        endcase
      end
      SRC_ENTRY:   data_value[1] = issue_b.data_slot[1] ? entry(3'd2) : entry(3'd1);
      SRC_Y:       data_value[1] = {y_i, y_q};
      SRC_Y0:      data_value[1] = {18'((18'(rhs_i[0]) + 18'sd1) >>> 1), 18'((18'(rhs_q[0]) + 18'sd1) >>> 1)};
      SRC_INVERSE: data_value[1] = {inverse_i, inverse_q};
      SRC_SUM:     data_value[1] = {sum_i, sum_q};
      default:     data_value[1] = '0;
    endcase

    case (issue_b.init)
      SRC_ENTRY: init_value[1] = issue_b.init_slot[2] ? entry(3'd5) : entry(3'd3);
      SRC_RING: begin
        case (issue_b.init_slot)
          U3:      init_value[1] = head(U3);
          D0:      init_value[1] = head(D0);
          L31:     init_value[1] = head(L31);
          default: init_value[1] = head(U1);
        endcase
      end
      default: init_value[1] = '0;
    endcase
  end

  // Operand selection of unit C
  always_comb begin
    case (issue_c.coef)
      SRC_SET: begin
        case (issue_c.coef_slot)
          L10:     coef_value[2] = set_value(L10, place_c);
          L20:     coef_value[2] = set_value(L20, place_c);
          L21:     coef_value[2] = set_value(L21, place_c);
          L30:     coef_value[2] = set_value(L30, place_c);
          L31:     coef_value[2] = set_value(L31, place_c);
          default: coef_value[2] = set_value(L32, place_c);
        endcase
      end
      SRC_RING: begin
        case (issue_c.coef_slot)
          L10:     coef_value[2] = head(L10);
          L20:     coef_value[2] = head(L20);
          L30:     coef_value[2] = head(L30);
          L31:     coef_value[2] = head(L31);
          default: coef_value[2] = head(L32);
        endcase
      end
      SRC_ENTRY: coef_value[2] = entry(3'd2);
      SRC_NU1:   coef_value[2] = {nu1_i, nu1_q};
      default:   coef_value[2] = '0;
    endcase

    case (issue_c.data)
      SRC_RING: begin
        case (issue_c.data_slot)
          D0:      data_value[2] = head(D0);
          D1:      data_value[2] = head(D1);
          U2:      data_value[2] = head(U2);
          L10:     data_value[2] = head(L10);
          default: data_value[2] = head(U3);
        endcase
      end
      SRC_ENTRY: data_value[2] = entry(3'd2);
      SRC_Z:     data_value[2] = {z_i[issue_c.data_slot[1:0]], z_q[issue_c.data_slot[1:0]]};
      default:   data_value[2] = '0;
    endcase

    case (issue_c.init)
      SRC_ENTRY:    init_value[2] = entry(3'd4);
      SRC_DIAGONAL: init_value[2] = {head_diagonal, 18'sd0};
      SRC_RING: begin
        case (issue_c.init_slot)
          D3:      init_value[2] = head(D3);
          L30:     init_value[2] = head(L30);
          U0:      init_value[2] = head(U0);
          default: init_value[2] = head(U2);
        endcase
      end
      SRC_Z:   init_value[2] = {z_i[issue_c.init_slot[1:0]], z_q[issue_c.init_slot[1:0]]};
      default: init_value[2] = '0;
    endcase
  end

  // Units
  logic               result_valid [3];
  logic signed [17:0] result_i [3];
  logic signed [17:0] result_q [3];
  logic [5:0]         result_tag [3];
  operation_t         ops [3];

  assign ops[0] = issue_a;
  assign ops[1] = issue_b;
  assign ops[2] = issue_c;

  for (genvar unit = 0; unit < 3; unit++) begin : g_unit

    azc_cmac #(
      .ACCUMULATORS (unit == 0 ? 1 : unit == 1 ? 2 : 3),
      .TAG_BITS     (6)
    ) u_cmac (
      .clk          (clk),
      .rst_n        (rst_n),
      .issue        (ops[unit].valid),
      .coef_i       (coef_value[unit][35:18]),
      .coef_q       (coef_value[unit][17:0]),
      .coef_conj    (ops[unit].coef_conj),
      .data_i       (data_value[unit][35:18]),
      .data_q       (data_value[unit][17:0]),
      .negate       (ops[unit].negate),
      .first        (ops[unit].first),
      .init_i       (init_value[unit][35:18]),
      .init_q       (init_value[unit][17:0]),
      .init_negate  (ops[unit].init_negate),
      .accumulator  (ops[unit].accumulator),
      .shift        (ops[unit].shift),
      .narrow       (ops[unit].narrow),
      .tag          (ops[unit].tag),
      .result_valid (result_valid[unit]),
      .result_i     (result_i[unit]),
      .result_q     (result_q[unit]),
      .result_tag   (result_tag[unit])
    );
  end

  // Reciprocal: pivots during the factor program, then the squared gains
  logic               recip_issue;
  logic [35:0]        recip_value;
  logic [3:0]         recip_tag;
  logic               recip_valid;
  logic [3:0]         recip_result_tag;
  logic               recip_zero;
  logic [16:0]        recip_mantissa;
  logic [5:0]         recip_exponent;
  logic [17:0]        recip_inverse;
  logic               gain_issue;
  logic [35:0]        gain_power;

  always_comb begin
    logic [1:0] chain;
    logic [2:0] taps;
    chain       = rotation + 2'd1;
    taps        = {1'b0, chain} + 3'd1;
    recip_issue = 1'b0;
    recip_value = '0;
    recip_tag   = '0;
    if (busy && count >= 11'd1 && count <= 11'd4) begin
      recip_issue = 1'b1;
      recip_value = 36'(saturate(22'({taps, 13'd0}) + 22'(loading_held)));
      recip_tag   = 4'(D0);
    end else if (result_valid[0] && result_tag[0][5:4] == TO_RECIP) begin
      recip_issue = 1'b1;
      recip_value = result_i[0] > 18'sd0 ? 36'(result_i[0]) : 36'd0;
      recip_tag   = 4'(D0 + 32'(result_tag[0][3:0]));
    end else if (gain_issue) begin
      recip_issue = 1'b1;
      recip_value = gain_power;
      recip_tag   = 4'd15;
    end
  end

  azc_recip #(
    .TAG_BITS (4)
  ) u_recip (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (recip_issue),
    .value        (recip_value),
    .tag          (recip_tag),
    .result_valid (recip_valid),
    .result_tag   (recip_result_tag),
    .result_zero  (recip_zero),
    .mantissa     (recip_mantissa),
    .exponent     (recip_exponent),
    .inverse      (recip_inverse)
  );

  // Gain inverse q = 1/G
  logic               gain_valid;
  logic               inverse_valid;

  assign gain_valid = result_valid[1] && result_tag[1] == {TO_LOOP, LOOP_GAIN};

  azc_solver_inverse u_inverse (
    .clk            (clk),
    .rst_n          (rst_n),
    .gain_valid     (gain_valid),
    .gain_i         (result_i[1]),
    .gain_q         (result_q[1]),
    .recip_issue    (gain_issue),
    .recip_value    (gain_power),
    .recip_zero     (recip_zero),
    .recip_mantissa (recip_mantissa),
    .recip_exponent (recip_exponent),
    .inverse_valid  (inverse_valid),
    .inverse_i      (inverse_i),
    .inverse_q      (inverse_q)
  );

  // Ring writes from the units and the reciprocal
  always_comb begin
    for (int slot = 0; slot < 14; slot++) begin
      ring_write[slot]   = 1'b0;
      ring_write_i[slot] = '0;
      ring_write_q[slot] = '0;
    end
    for (int unit = 0; unit < 3; unit++) begin
      if (result_valid[unit] && result_tag[unit][5:4] == TO_RING) begin
        ring_write[result_tag[unit][3:0]]   = 1'b1;
        ring_write_i[result_tag[unit][3:0]] = result_i[unit];
        ring_write_q[result_tag[unit][3:0]] = result_q[unit];
      end
    end
    if (recip_valid && recip_result_tag != 4'd15) begin
      ring_write[recip_result_tag]   = 1'b1;
      ring_write_i[recip_result_tag] = $signed(recip_inverse);
    end
  end

  // Loop results
  logic [7:0] column_out;

  always_ff @(posedge clk) begin
    if (result_valid[0] && result_tag[0] == {TO_LOOP, LOOP_Y}) begin
      y_i <= result_i[0];
      y_q <= result_q[0];
    end
    if (result_valid[1] && result_tag[1][5:4] == TO_LOOP && result_tag[1][3:2] == 2'd0) begin
      z_i[result_tag[1][1:0]] <= result_i[1];
      z_q[result_tag[1][1:0]] <= result_q[1];
    end
    if (result_valid[1] && result_tag[1][5:4] == TO_LOOP && result_tag[1][3:2] == 2'd1) begin
      scale_i[result_tag[1][1:0]] <= result_i[1];
      scale_q[result_tag[1][1:0]] <= result_q[1];
    end
  end

  // Weight writes: w0 .. w2 from unit C, w3 = z3 in the weight format
  logic signed [15:0] last_i;
  logic signed [15:0] last_q;
  logic               column_ready;

  function automatic logic signed [15:0] double_saturate(input logic signed [17:0] value);
    logic signed [18:0] doubled;
    doubled = 19'(value) <<< 1;
    if (doubled > 19'sd32767) begin
      return 16'sd32767;
    end else if (doubled < -19'sd32768) begin
      return -16'sd32768;
    end else begin
      return doubled[15:0];
    end
  endfunction

  assign last_i = double_saturate(z_i[3]);
  assign last_q = double_saturate(z_q[3]);

  always_ff @(posedge clk) begin
    if (result_valid[2] && result_tag[2][5:4] == TO_LOOP) begin
      case (result_tag[2][1:0])
        2'd0: wt_data[31:0]  <= {result_i[2][15:0], result_q[2][15:0]};
        2'd1: wt_data[63:32] <= {result_i[2][15:0], result_q[2][15:0]};
        default: begin
          wt_data[95:64]  <= {result_i[2][15:0], result_q[2][15:0]};
          wt_data[127:96] <= {last_i, last_q};
        end
      endcase
    end
  end

  assign column_ready = result_valid[2] && result_tag[2] == {TO_LOOP, 4'(LOOP_W0 + 4'd2)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wt_valid   <= 1'b0;
      wt_addr    <= '0;
      column_out <= '0;
    end else begin
      wt_valid <= column_ready;
      if (column_ready) begin
        wt_addr    <= column_out[6:0];
        column_out <= column_out + 8'd1;
      end
      if (start && !busy) begin
        column_out <= '0;
      end
    end
  end

endmodule
