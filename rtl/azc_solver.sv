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

  // Line schedule in ticks; tick 0 is the third cycle after start. The factor program runs four-cycle
  // steps from tick 0, one operation for each tap-count set, and the window stream starts with one phase
  // that only runs the gain chain of phase 0.
  localparam logic signed [11:0] FACTOR_END   = 12'sd128;
  localparam logic signed [11:0] GAIN0_FIRST  = 12'sd128;
  localparam logic signed [11:0] STREAM_FIRST = 12'sd141;
  localparam logic signed [11:0] WALK_RESTART = 12'sd110;

  // Store slots
  localparam logic [3:0] L10 = 4'd0;
  localparam logic [3:0] M20 = 4'd1;
  localparam logic [3:0] M30 = 4'd2;
  localparam logic [3:0] L21 = 4'd3;
  localparam logic [3:0] M31 = 4'd4;
  localparam logic [3:0] L32 = 4'd5;
  localparam logic [3:0] U0  = 4'd6;
  localparam logic [3:0] U1  = 4'd7;
  localparam logic [3:0] U2  = 4'd8;
  localparam logic [3:0] U3  = 4'd9;

  // Register arrays are packed so that synthesis maps no memories and keeps their bit names
  typedef logic signed [17:0] word_t;

  // Operand sources of the complex unit
  typedef enum logic [2:0] {
    C_ZERO,
    C_ENTRY,
    C_PIVOT,
    C_SCALE,
    C_SEED,
    C_GAIN,
    C_U,
    C_DINV
  } coef_t;

  typedef enum logic [3:0] {
    X_ZERO,
    X_KERNEL,
    X_Z,
    X_TOTAL,
    X_U,
    X_FACTOR,
    X_NU,
    X_NORMAL,
    X_MANT,
    X_Q
  } data_t;

  typedef enum logic [2:0] {
    I_ZERO,
    I_KERNEL,
    I_Z,
    I_DIAG,
    I_PIVOT,
    I_U,
    I_FACTOR,
    I_AENTRY
  } init_t;

  typedef struct packed {
    logic       issue;
    coef_t      coef;
    logic [3:0] coef_select;
    logic       conj;
    data_t      data;
    logic [1:0] data_select;
    init_t      init;
    logic [1:0] init_select;
    logic       init_negate;
    logic       negate;
    logic       first;
    logic       second;
    logic       round;
    logic [1:0] shift;
  } op_t;

  localparam logic [1:0] SHIFT_14 = 2'd0;
  localparam logic [1:0] SHIFT_13 = 2'd1;
  localparam logic [1:0] WEIGHT   = 2'd2;
  localparam logic [1:0] SHIFT_10 = 2'd3;

  // Serial unit modes and operands
  localparam logic [3:0] SU_IDLE          = 4'd0;
  localparam logic [3:0] SU_HOLD          = 4'd1;
  localparam logic [3:0] SU_ADD           = 4'd2;
  localparam logic [3:0] SU_SUBTRACT      = 4'd3;
  localparam logic [3:0] SU_ROUND13       = 4'd4;
  localparam logic [3:0] SU_ROUND10       = 4'd5;
  localparam logic [3:0] SU_ERROR         = 4'd6;
  localparam logic [3:0] SU_SQUARE_FIRST  = 4'd7;
  localparam logic [3:0] SU_SQUARE_SECOND = 4'd8;

  typedef enum logic [2:0] {
    A_SCALE,
    A_Y_I,
    A_Y_Q,
    A_GAIN_I,
    A_GAIN_Q,
    A_SEED,
    A_SEED_LATE,
    A_Q
  } su_a_t;

  typedef enum logic [2:0] {
    B_Y_SUM,
    B_SCALE_DIFF,
    B_SCALE_SUM,
    B_GAIN_I,
    B_GAIN_Q,
    B_NORMAL,
    B_ERROR,
    B_DINV
  } su_b_t;

  function automatic op_t nop();
    op_t op;
    op       = '0;
    op.coef  = C_ZERO;
    op.data  = X_ZERO;
    op.init  = I_ZERO;
    op.shift = SHIFT_13;
    return op;
  endfunction

  function automatic op_t make_op(input coef_t coef, input logic [3:0] coef_select, input logic conj,
                                  input data_t data, input logic [1:0] data_select,
                                  input init_t init, input logic [1:0] init_select,
                                  input logic negate, input logic [1:0] shift);
    op_t op;
    op             = nop();
    op.issue       = 1'b1;
    op.coef        = coef;
    op.coef_select = coef_select;
    op.conj        = conj;
    op.data        = data;
    op.data_select = data_select;
    op.init        = init;
    op.init_select = init_select;
    op.negate      = negate;
    op.first       = 1'b1;
    op.round       = 1'b1;
    op.shift       = shift;
    return op;
  endfunction

  // Line control
  logic signed [11:0] tick;
  logic [1:0]         turn;
  logic [4:0]         step;
  logic               factor_run;
  logic               stream_run;
  logic [3:0]         tau;
  logic [1:0]         window;
  logic signed [6:0]  phase;
  logic signed [6:0]  phases;
  logic               finish;

  assign turn       = tick[1:0];
  assign step       = tick[6:2];
  assign factor_run = busy && tick >= 12'sd0 && tick < FACTOR_END;
  assign phases     = $signed(7'({period, 2'b00}));
  assign finish     = stream_run && phase == phases && window == 2'd1 && tau == 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      cycles     <= '0;
      tick       <= '0;
      stream_run <= 1'b0;
      tau        <= '0;
      window     <= '0;
      phase      <= '0;
      wt_bank    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy    <= 1'b1;
        tick    <= -12'sd2;
        wt_bank <= bank;
      end else if (busy) begin
        tick <= tick + 12'sd1;
        if (tick == STREAM_FIRST - 12'sd1) begin
          stream_run <= 1'b1;
          tau        <= '0;
          window     <= '0;
          phase      <= -7'sd1;
        end else if (stream_run) begin
          if (tau == 4'd13) begin
            tau    <= '0;
            window <= window + 2'd1;
            if (window == 2'd3) begin
              phase <= phase + 7'sd1;
            end
          end else begin
            tau <= tau + 4'd1;
          end
        end
        if (finish) begin
          busy       <= 1'b0;
          done       <= 1'b1;
          stream_run <= 1'b0;
          cycles     <= 11'(tick + 12'sd4);
        end
      end
    end
  end

  // Stream position of the next cycle, for selects that are registered one cycle ahead
  logic              stream_next;
  logic [3:0]        tau_next;
  logic [1:0]        window_next;
  logic signed [6:0] phase_next;

  always_comb begin
    stream_next = stream_run;
    tau_next    = tau;
    window_next = window;
    phase_next  = phase;
    if (busy) begin
      if (tick == STREAM_FIRST - 12'sd1) begin
        stream_next = 1'b1;
        tau_next    = '0;
        window_next = '0;
        phase_next  = -7'sd1;
      end else if (stream_run) begin
        if (tau == 4'd13) begin
          tau_next    = '0;
          window_next = window + 2'd1;
          if (window == 2'd3) begin
            phase_next = phase + 7'sd1;
          end
        end else begin
          tau_next = tau + 4'd1;
        end
      end
      if (finish) begin
        stream_next = 1'b0;
      end
    end
  end

  // Channel of the serial unit's scale and pivot inverse in each window slot
  function automatic logic [1:0] stream_channel(input logic [3:0] slot, input logic [1:0] column);
    case (slot)
      4'd0, 4'd1, 4'd2:    return 2'd0;
      4'd5, 4'd6, 4'd7:    return 2'd3;
      4'd8, 4'd9, 4'd10:   return 2'd2;
      4'd11, 4'd12, 4'd13: return 2'd1;
      default:             return column == 2'd2 ? 2'd2 : 2'd3;
    endcase
  endfunction

  // Register the selects of the serial unit's operands and the reciprocal's shifter ahead, to keep the slot
  // decode off their data paths
  logic [1:0] channel_ahead;
  logic       kernel_ahead;
  logic       sum_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_ahead <= '0;
      kernel_ahead  <= 1'b0;
      sum_ahead     <= 1'b0;
    end else begin
      channel_ahead <= stream_next ? stream_channel(tau_next, window_next) : 2'd0;
      kernel_ahead  <= stream_next && tau_next == 4'd0;
      sum_ahead     <= stream_next && window_next == 2'd2 && tau_next == 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (channel_ahead == (stream_run ? stream_channel(tau, window) : 2'd0));
      assert (kernel_ahead == (stream_run && tau == 4'd0));
      assert (sum_ahead == (stream_run && window == 2'd2 && tau == 4'd1));
    end
  end

  // Gap mask, during the factor program
  logic [7:0] blind;
  logic       mask_ready;

  azc_solver_mask u_mask (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start && !busy),
    .period    (period),
    .delay     (delay),
    .pulse_len (pulse_len),
    .intervals (intervals),
    .blind     (blind),
    .ready     (mask_ready)
  );

  // Phase walk: the walker is two phases ahead of the columns, with delayed copies for the next phase and
  // the phase of the columns; tap counts are kept one phase longer for the weights of the previous column
  logic signed [9:0] walk_base [4];
  logic [3:0]        walk_masked;
  logic [2:0]        walk_taps;
  logic              walk_restart;
  logic              walk_step;
  logic signed [9:0] next_base [4];
  logic [3:0]        next_masked;
  logic [2:0]        next_taps;
  logic signed [9:0] column_base [4];
  logic [3:0]        column_masked;
  logic [2:0]        column_taps;
  logic [2:0]        previous_taps;

  assign walk_restart = busy && tick == WALK_RESTART;
  assign walk_step    = (busy && tick == STREAM_FIRST - 12'sd1) || (stream_run && window == 2'd3 && tau == 4'd13);

  azc_solver_walk u_walk (
    .clk       (clk),
    .rst_n     (rst_n),
    .restart   (walk_restart),
    .step      (walk_step),
    .period    (period),
    .intervals (intervals),
    .blind     (blind),
    .base      (walk_base),
    .masked    (walk_masked),
    .taps      (walk_taps)
  );

  // The mask takes P * P + 1 cycles from start, so it is complete when the walk restarts
  always_ff @(posedge clk) begin
    if (walk_restart) begin
      assert (mask_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_step) begin
      for (int m = 0; m < 4; m++) begin
        next_base[m]   <= walk_base[m];
        column_base[m] <= next_base[m];
      end
      next_masked   <= walk_masked;
      next_taps     <= walk_taps;
      column_masked <= next_masked;
      column_taps   <= next_taps;
      previous_taps <= column_taps;
    end
  end

  // Stream conditions: columns of this phase, weights of the previous column, gain chains ahead
  logic column_live;
  logic previous_live;
  logic chain_b_live;
  logic chain_a_live;
  logic next_live;

  assign column_live   = stream_run && phase >= 7'sd0 && phase < phases;
  assign previous_live = stream_run && (phase >= 7'sd1 || (phase == 7'sd0 && window != 2'd0)) &&
                         (phase < phases || window == 2'd0);
  assign chain_b_live  = stream_run && phase + 7'sd1 < phases;
  assign chain_a_live  = stream_run && phase + 7'sd2 < phases;
  assign next_live     = stream_run && (window == 2'd3 ? phase + 7'sd1 < phases : phase >= 7'sd0 && phase < phases);

  // Set of a tap count: count m uses set m - 1, and a phase without taps has zero weights with any set
  logic [1:0] column_set;
  logic [1:0] previous_set;
  logic [1:0] next_set;
  logic [1:0] ahead_set;

  assign column_set   = 2'(column_taps - 3'd1);
  assign previous_set = window == 2'd0 ? 2'(previous_taps - 3'd1) : column_set;
  assign next_set     = 2'(next_taps - 3'd1);
  assign ahead_set    = 2'(walk_taps - 3'd1);

  // Kernel lookups
  logic signed [9:0]  position [4];
  logic signed [9:0]  tap_base;
  logic signed [9:0]  tap_position;
  logic               tap_masked;
  logic signed [15:0] kernel_i;
  logic signed [15:0] kernel_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      position[c] = positions[16*c +: 10];
    end
  end

  // Before the window stream, a lookup serves the operation two cycles later
  logic [11:0] lookup_tick;
  logic [5:0]  lookup_step;
  logic [1:0]  lookup_tap;

  assign lookup_tick = 12'(tick + 12'sd2);
  assign lookup_step = lookup_tick[7:2];
  assign lookup_tap  = lookup_tick[1:0];

  always_comb begin
    logic [1:0] next_tap;
    next_tap     = window + 2'd1;
    tap_base     = '0;
    tap_position = '0;
    tap_masked   = 1'b1;

    // Lookups in the step before their use: the matrix entries K(D_c - D_r) of the a entries (1,0), (2,0),
    // (3,0), (2,1), (3,1) and (3,2), then the totals of phase 0 for the first gain, channels 3, 2, 0, 1
    if (busy && !stream_run) begin
      case (lookup_step)
        6'd0, 6'd1, 6'd2: begin
          tap_masked   = 1'b0;
          tap_base     = position[0];
          tap_position = position[2'(lookup_step) + 2'd1];
        end
        6'd6, 6'd8: begin
          tap_masked   = 1'b0;
          tap_base     = position[1];
          tap_position = lookup_step == 6'd6 ? position[2] : position[3];
        end
        6'd13: begin
          tap_masked   = 1'b0;
          tap_base     = position[2];
          tap_position = position[3];
        end
        6'd31, 6'd32, 6'd33, 6'd34: begin
          tap_base     = walk_base[lookup_tap];
          tap_masked   = walk_masked[lookup_tap];
          case (lookup_step)
            6'd31:   tap_position = position[3];
            6'd32:   tap_position = position[2];
            6'd33:   tap_position = position[0];
            default: tap_position = position[1];
          endcase
        end
        default: begin
        end
      endcase
    end

    // Window lookups
    if (stream_run) begin
      case (tau)
        4'd0, 4'd2, 4'd3, 4'd4, 4'd6, 4'd11: begin
          tap_base   = column_base[window];
          tap_masked = column_masked[window] || !column_live;
          case (tau)
            4'd0:       tap_position = position[2];
            4'd3, 4'd4: tap_position = position[1];
            default:    tap_position = position[0];
          endcase
        end
        4'd1, 4'd5, 4'd7, 4'd8: begin
          logic [1:0] tap;
          tap          = tau == 4'd1 ? 2'd0 : tau == 4'd5 ? 2'd1 : tau == 4'd7 ? 2'd2 : 2'd3;
          tap_base     = walk_base[tap];
          tap_position = position[window];
          tap_masked   = walk_masked[tap] || !chain_a_live;
        end
        4'd10, 4'd12, 4'd13: begin
          if (window == 2'd3) begin
            tap_base   = next_base[0];
            tap_masked = next_masked[0];
          end else begin
            tap_base   = column_base[next_tap];
            tap_masked = column_masked[next_tap];
          end
          tap_masked = tap_masked || !next_live;
          case (tau)
            4'd10:   tap_position = position[3];
            4'd12:   tap_position = position[0];
            default: tap_position = position[1];
          endcase
        end
        default: begin
        end
      endcase
    end
  end

  azc_solver_tap u_tap (
    .clk      (clk),
    .base     (tap_base),
    .position (tap_position),
    .masked   (tap_masked),
    .kernel_i (kernel_i),
    .kernel_q (kernel_q)
  );

  // Kernel values one and two cycles old
  logic signed [15:0] kernel1_i;
  logic signed [15:0] kernel1_q;
  logic signed [15:0] kernel2_i;
  logic signed [15:0] kernel2_q;

  always_ff @(posedge clk) begin
    kernel1_i <= kernel_i;
    kernel1_q <= kernel_q;
    kernel2_i <= kernel1_i;
    kernel2_q <= kernel1_q;
  end

  // Tap totals of one channel for a gain term
  logic signed [17:0] total_i;
  logic signed [17:0] total_q;
  logic               total_first;
  logic               total_add;

  always_comb begin
    total_first = 1'b0;
    total_add   = 1'b0;
    if (busy && tick >= 12'sd124 && tick < 12'sd140) begin
      total_add   = 1'b1;
      total_first = tick[1:0] == 2'd0;
    end
    if (stream_run && (tau == 4'd3 || tau == 4'd7 || tau == 4'd9 || tau == 4'd10)) begin
      total_add   = 1'b1;
      total_first = tau == 4'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (total_add) begin
      total_i <= (total_first ? 18'sd0 : total_i) + 18'(kernel_i);
      total_q <= (total_first ? 18'sd0 : total_q) + 18'(kernel_q);
    end
  end

  // Factor store
  logic [9:0]         write_complex;
  logic signed [35:0] complex_data;
  logic [3:0]         write_real;
  logic signed [17:0] real_data;
  logic signed [35:0] complex_head [10];
  logic signed [17:0] real_head [4];
  logic [2:0]         entry;
  logic [1:0]         place;
  logic signed [35:0] entry_value;

  azc_solver_store u_store (
    .clk           (clk),
    .write_complex (write_complex),
    .complex_data  (complex_data),
    .write_real    (write_real),
    .real_data     (real_data),
    .complex_head  (complex_head),
    .real_head     (real_head),
    .entry         (entry),
    .place         (place),
    .entry_value   (entry_value)
  );

  // Factor program: step -> operation, destination slot and pivot
  op_t        factor_op;
  logic [4:0] factor_destination;

  localparam logic [4:0] TO_NONE = 5'd0;

  function automatic logic [4:0] to_complex(input logic [3:0] slot);
    return {1'b1, slot};
  endfunction

  function automatic logic [4:0] to_real(input logic [1:0] slot);
    return {3'b011, slot};
  endfunction

  function automatic op_t factor_operation(input logic [4:0] program_step, output logic [4:0] destination);
    op_t operation;
    case (program_step)
      5'd0: begin
        operation = make_op(C_SCALE, 4'd0, 1'b0, X_KERNEL, 2'd0, I_ZERO, 2'd0, 1'b0, SHIFT_13);
        destination = to_complex(U0);
      end
      5'd1: begin
        operation = make_op(C_SCALE, 4'd0, 1'b0, X_KERNEL, 2'd0, I_ZERO, 2'd0, 1'b0, SHIFT_13);
        destination = to_complex(U1);
      end
      5'd2: begin
        operation = make_op(C_SCALE, 4'd0, 1'b0, X_KERNEL, 2'd0, I_ZERO, 2'd0, 1'b0, SHIFT_13);
        destination = to_complex(U2);
      end
      5'd3: begin
        operation = make_op(C_PIVOT, 4'd0, 1'b0, X_U, 2'd0, I_ZERO, 2'd0, 1'b0, SHIFT_13);
        destination = to_complex(L10);
      end
      5'd4: begin
        operation = make_op(C_ENTRY, L10, 1'b1, X_U, 2'd0, I_DIAG, 2'd0, 1'b1, SHIFT_13);
        destination = to_real(2'd1);
      end
      5'd5: begin
        operation = make_op(C_PIVOT, 4'd0, 1'b0, X_U, 2'd1, I_ZERO, 2'd0, 1'b0, SHIFT_13);
        destination = to_complex(M20);
      end
      5'd6: begin
        operation = make_op(C_ENTRY, L10, 1'b1, X_U, 2'd1, I_AENTRY, 2'd0, 1'b1, SHIFT_13);
        destination = to_complex(U3);
      end
      5'd7: begin
        operation = make_op(C_PIVOT, 4'd0, 1'b0, X_U, 2'd2, I_ZERO, 2'd0, 1'b0, SHIFT_13);
        destination = to_complex(M30);
      end
      5'd8: begin
        operation = make_op(C_ENTRY, L10, 1'b1, X_U, 2'd2, I_AENTRY, 2'd0, 1'b1, SHIFT_13);
        destination = to_complex(U0);
      end
      5'd9: begin
        operation = make_op(C_PIVOT, 4'd1, 1'b0, X_U, 2'd3, I_ZERO, 2'd0, 1'b0, SHIFT_13);
        destination = to_complex(L21);
      end
      5'd10: begin
        operation = make_op(C_ENTRY, M20, 1'b1, X_U, 2'd1, I_DIAG, 2'd0, 1'b1, SHIFT_13);
        destination = to_real(2'd2);
      end
      5'd11: begin
        operation = make_op(C_ENTRY, L21, 1'b1, X_U, 2'd3, I_PIVOT, 2'd2, 1'b1, SHIFT_13);
        destination = to_real(2'd2);
      end
      5'd12: begin
        operation = make_op(C_PIVOT, 4'd1, 1'b0, X_U, 2'd0, I_ZERO, 2'd0, 1'b0, SHIFT_13);
        destination = to_complex(M31);
      end
      5'd13: begin
        operation = make_op(C_ENTRY, M20, 1'b1, X_U, 2'd2, I_AENTRY, 2'd0, 1'b1, SHIFT_13);
        destination = to_complex(U3);
      end
      5'd14: begin
        operation = make_op(C_ENTRY, L21, 1'b1, X_U, 2'd0, I_U, 2'd3, 1'b1, SHIFT_13);
        destination = to_complex(U3);
      end
      5'd15: begin
        operation = make_op(C_PIVOT, 4'd2, 1'b0, X_U, 2'd3, I_ZERO, 2'd0, 1'b0, SHIFT_13);
        destination = to_complex(L32);
      end
      5'd16: begin
        operation = make_op(C_ENTRY, M30, 1'b1, X_U, 2'd2, I_DIAG, 2'd0, 1'b1, SHIFT_13);
        destination = to_real(2'd3);
      end
      5'd17: begin
        operation = make_op(C_ENTRY, M31, 1'b1, X_U, 2'd0, I_PIVOT, 2'd3, 1'b1, SHIFT_13);
        destination = to_real(2'd3);
      end
      5'd18: begin
        operation = make_op(C_ENTRY, L32, 1'b1, X_U, 2'd3, I_PIVOT, 2'd3, 1'b1, SHIFT_13);
        destination = to_real(2'd3);
      end
      5'd19: begin
        operation = make_op(C_ENTRY, L21, 1'b0, X_FACTOR, 2'd0, I_FACTOR, 2'd0, 1'b0, SHIFT_13);
        operation.init_negate = 1'b1;
        destination = to_complex(M20);
      end
      5'd20: begin
        operation = make_op(C_ENTRY, M31, 1'b0, X_FACTOR, 2'd0, I_FACTOR, 2'd1, 1'b0, SHIFT_13);
        operation.init_negate = 1'b1;
        destination = to_complex(M30);
      end
      5'd21: begin
        operation = make_op(C_ENTRY, L32, 1'b0, X_FACTOR, 2'd1, I_FACTOR, 2'd2, 1'b0, SHIFT_13);
        operation.init_negate = 1'b1;
        destination = to_complex(M31);
      end
      5'd22: begin
        operation = make_op(C_ENTRY, L32, 1'b0, X_FACTOR, 2'd2, I_FACTOR, 2'd1, 1'b1, SHIFT_13);
        destination = to_complex(M30);
      end
      5'd23: begin
        operation = make_op(C_PIVOT, 4'd1, 1'b0, X_NU, 2'd0, I_ZERO, 2'd0, 1'b0, SHIFT_13);
        destination = to_complex(U1);
      end
      5'd24: begin
        operation = make_op(C_PIVOT, 4'd2, 1'b0, X_NU, 2'd1, I_ZERO, 2'd0, 1'b0, SHIFT_13);
        destination = to_complex(U2);
      end
      5'd25: begin
        operation = make_op(C_PIVOT, 4'd3, 1'b0, X_NU, 2'd2, I_ZERO, 2'd0, 1'b0, SHIFT_13);
        destination = to_complex(U3);
      end
      5'd26: begin
        operation = make_op(C_ENTRY, L10, 1'b1, X_U, 2'd1, I_PIVOT, 2'd0, 1'b1, SHIFT_13);
        destination = to_complex(U0);
      end
      5'd27: begin
        operation = make_op(C_ENTRY, L21, 1'b1, X_U, 2'd2, I_U, 2'd1, 1'b1, SHIFT_13);
        destination = to_complex(U1);
      end
      5'd28: begin
        operation = make_op(C_ENTRY, M20, 1'b1, X_U, 2'd2, I_U, 2'd0, 1'b0, SHIFT_13);
        destination = to_complex(U0);
      end
      5'd29: begin
        operation = make_op(C_ENTRY, L32, 1'b1, X_U, 2'd3, I_U, 2'd2, 1'b1, SHIFT_13);
        destination = to_complex(U2);
      end
      5'd30: begin
        operation = make_op(C_ENTRY, M30, 1'b1, X_U, 2'd3, I_U, 2'd0, 1'b0, SHIFT_13);
        destination = to_complex(U0);
      end
      default: begin
        operation = make_op(C_ENTRY, M31, 1'b1, X_U, 2'd3, I_U, 2'd1, 1'b0, SHIFT_13);
        destination = to_complex(U1);
      end
    endcase
    return operation;
  endfunction

  always_comb begin
    factor_op = factor_operation(step, factor_destination);
    if (!factor_run) begin
      factor_op          = nop();
      factor_destination = TO_NONE;
    end
  end

  // Pivot steps: the pivot written by step 0 (the diagonal), 4, 11 and 18 is normalized as it is written,
  // its Newton steps run on the serial unit in the next two steps, and its inverse is written one step later
  logic       pivot_step;
  logic       newton1_step;
  logic       newton2_step;
  logic [1:0] pivot_slot;

  always_comb begin
    pivot_step   = 1'b0;
    newton1_step = 1'b0;
    newton2_step = 1'b0;
    pivot_slot   = 2'd0;
    case (step)
      5'd0:  pivot_step = 1'b1;
      5'd4:  pivot_step = 1'b1;
      5'd11: pivot_step = 1'b1;
      5'd18: pivot_step = 1'b1;
      5'd1:  newton1_step = 1'b1;
      5'd5:  newton1_step = 1'b1;
      5'd12: newton1_step = 1'b1;
      5'd19: newton1_step = 1'b1;
      5'd2:  newton2_step = 1'b1;
      5'd6:  newton2_step = 1'b1;
      5'd13: newton2_step = 1'b1;
      5'd20: newton2_step = 1'b1;
      default: begin
      end
    endcase
    case (step)
      5'd0, 5'd1, 5'd2:    pivot_slot = 2'd0;
      5'd4, 5'd5, 5'd6:    pivot_slot = 2'd1;
      5'd11, 5'd12, 5'd13: pivot_slot = 2'd2;
      default:             pivot_slot = 2'd3;
    endcase
  end

  // Pipeline of the factor controls to the result cycle, three cycles after issue
  logic [2:0][4:0] destination_pipe;
  logic [2:0]      pivot_pipe;
  logic [2:0]      newton2_pipe;
  logic [2:0][1:0] slot_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        destination_pipe[k] <= TO_NONE;
        pivot_pipe[k]       <= 1'b0;
        newton2_pipe[k]     <= 1'b0;
        slot_pipe[k]        <= '0;
      end
    end else begin
      destination_pipe[0] <= factor_destination;
      pivot_pipe[0]       <= factor_run && pivot_step && step != 5'd0;
      newton2_pipe[0]     <= factor_run && newton2_step;
      slot_pipe[0]        <= pivot_slot;
      for (int k = 1; k < 3; k++) begin
        destination_pipe[k] <= destination_pipe[k-1];
        pivot_pipe[k]       <= pivot_pipe[k-1];
        newton2_pipe[k]     <= newton2_pipe[k-1];
        slot_pipe[k]        <= slot_pipe[k-1];
      end
    end
  end

  // Diagonal m * ONE + lambda of the set at the head, or of the next set for the first pivot, whose
  // normalization takes ticks 3 to 6
  logic               first_pivot;
  logic               diagonal_next;
  logic [1:0]         diagonal_set;
  logic signed [17:0] diagonal;
  logic [19:0]        diagonal_sum;

  assign first_pivot   = busy && tick >= 12'sd3 && tick <= 12'sd6;
  assign diagonal_next = first_pivot;
  assign diagonal_set  = diagonal_next ? turn + 2'd1 : turn;
  assign diagonal_sum  = 20'({3'(diagonal_set) + 3'd1, 13'd0}) + 20'(loading);
  assign diagonal      = diagonal_sum > 20'd131071 ? 18'sd131071 : 18'(diagonal_sum);

  // Complex unit operands
  op_t                op;
  logic signed [17:0] coef_i;
  logic signed [17:0] coef_q;
  logic signed [17:0] data_i;
  logic signed [17:0] data_q;
  logic signed [17:0] init_i;
  logic signed [17:0] init_q;
  logic signed [17:0] result_i;
  logic signed [17:0] result_q;
  logic signed [39:0] sum_i;
  logic signed [39:0] sum_q;

  // Values used as operands
  logic signed [17:0] gain_i;
  logic signed [17:0] gain_q;
  logic signed [35:0] u_held;
  word_t [3:0]        dinv_held;
  logic [16:0]        normal;
  logic [9:0]         seed;
  logic [9:0]         seed_late;
  logic signed [17:0] mant;
  logic signed [17:0] q_i;
  logic signed [17:0] q_q;
  word_t [3:0]        z_i;
  word_t [3:0]        z_q;
  logic signed [35:0] nu_value;
  logic signed [17:0] a_entry_i;
  logic signed [17:0] a_entry_q;
  logic signed [17:0] error_early;
  logic signed [17:0] error_late;

  // a entries for the set at the head: round(m * K, 1), from the kernel port
  function automatic logic signed [17:0] scaled_half(input logic signed [15:0] value, input logic [1:0] set);
    logic signed [18:0] times;
    case (set)
      2'd0:    times = 19'(value);
      2'd1:    times = 19'(value) <<< 1;
      2'd2:    times = 19'(value) + (19'(value) <<< 1);
      default: times = 19'(value) <<< 2;
    endcase
    return 18'((times + 19'sd1) >>> 1);
  endfunction

  assign a_entry_i = scaled_half(kernel_i, turn);
  assign a_entry_q = scaled_half(kernel_q, turn);

  // Sums 1 - l10, 1 + m20 - l21 and 1 + m30 + m31 - l32, saturated
  function automatic logic signed [17:0] clip(input logic signed [20:0] value);
    if (value > 21'sd131071) begin
      return 18'sd131071;
    end else if (value < -21'sd131072) begin
      return -18'sd131072;
    end else begin
      return 18'(value);
    end
  endfunction

  function automatic logic signed [17:0] real_part(input logic signed [35:0] value);
    return value[35:18];
  endfunction

  function automatic logic signed [17:0] imag_part(input logic signed [35:0] value);
    return value[17:0];
  endfunction

  // One sum a nu1, nu2 or nu3 for the t operation of this step, over the heads of the set
  always_comb begin
    logic signed [35:0] plus;
    logic signed [35:0] minus;
    case (op.data_select)
      2'd0: begin
        plus  = '0;
        minus = complex_head[L10];
      end
      2'd1: begin
        plus  = complex_head[M20];
        minus = complex_head[L21];
      end
      default: begin
        plus  = complex_head[M30];
        minus = complex_head[L32];
      end
    endcase
    nu_value = {clip(21'sd8192 + 21'(real_part(plus)) - 21'(real_part(minus)) +
                     (op.data_select == 2'd2 ? 21'(real_part(complex_head[M31])) : 21'sd0)),
                clip(21'(imag_part(plus)) - 21'(imag_part(minus)) +
                     (op.data_select == 2'd2 ? 21'(imag_part(complex_head[M31])) : 21'sd0))};
  end

  // Window operations of the complex unit; y of this column, w of the previous one, chain B in slot 12,
  // chain A in slot 13
  op_t stream_op;

  function automatic op_t stream_operation(input logic [3:0] slot, input logic [1:0] column,
                                           input logic chain_a, input logic chain_b);
    op_t operation;
    case (slot)
      4'd0:  operation = make_op(C_ENTRY, M30, 1'b0, X_KERNEL, 2'd0, I_KERNEL, 2'd0, 1'b0, SHIFT_14);
      4'd1:  operation = make_op(C_ENTRY, M31, 1'b0, X_KERNEL, 2'd0, I_ZERO, 2'd0, 1'b0, SHIFT_14);
      4'd2:  operation = make_op(C_ENTRY, L32, 1'b0, X_KERNEL, 2'd0, I_ZERO, 2'd0, 1'b1, SHIFT_14);
      4'd3:  operation = make_op(C_ENTRY, L32, 1'b1, X_Z, 2'd3, I_Z, 2'd2, 1'b1, WEIGHT);
      4'd4:  operation = make_op(C_ENTRY, M20, 1'b0, X_KERNEL, 2'd0, I_KERNEL, 2'd0, 1'b0, SHIFT_14);
      4'd5:  operation = make_op(C_ENTRY, L21, 1'b0, X_KERNEL, 2'd0, I_ZERO, 2'd0, 1'b1, SHIFT_14);
      4'd6:  operation = make_op(C_ENTRY, L21, 1'b1, X_Z, 2'd2, I_Z, 2'd1, 1'b1, WEIGHT);
      4'd7:  operation = make_op(C_ENTRY, M31, 1'b1, X_Z, 2'd3, I_ZERO, 2'd0, 1'b0, WEIGHT);
      4'd8:  operation = make_op(C_ENTRY, L10, 1'b0, X_KERNEL, 2'd0, I_KERNEL, 2'd0, 1'b1, SHIFT_14);
      4'd9:  operation = make_op(C_ENTRY, M30, 1'b1, X_Z, 2'd3, I_Z, 2'd0, 1'b0, WEIGHT);
      4'd10: operation = make_op(C_ENTRY, M20, 1'b1, X_Z, 2'd2, I_ZERO, 2'd0, 1'b0, WEIGHT);
      4'd11: operation = make_op(C_ENTRY, L10, 1'b1, X_Z, 2'd1, I_ZERO, 2'd0, 1'b1, WEIGHT);
      4'd12: begin
        case (column)
          2'd0: begin
            // Newton error (2^27 - normal * seed) >> 10: the zero source with select 1 is 2^14, times 2^13
            operation = make_op(C_SEED, 4'd0, 1'b0, X_NORMAL, 2'd0, I_ZERO, 2'd0, 1'b1, SHIFT_10);
            operation.init_select = 2'd1;
            operation.round       = 1'b0;
          end
          2'd1: begin
            operation = make_op(C_GAIN, 4'd0, 1'b1, X_MANT, 2'd0, I_ZERO, 2'd0, 1'b0, SHIFT_13);
            operation.round = 1'b0;
          end
          2'd2:    operation = make_op(C_DINV, 4'd0, 1'b0, X_Q, 2'd0, I_ZERO, 2'd0, 1'b0, SHIFT_13);
          default: operation = make_op(C_DINV, 4'd1, 1'b0, X_Q, 2'd0, I_ZERO, 2'd0, 1'b0, SHIFT_13);
        endcase
        operation.issue = chain_b;
      end
      default: begin
        operation        = make_op(C_U, 4'd0, 1'b1, X_TOTAL, 2'd0, I_ZERO, 2'd0, 1'b0, SHIFT_14);
        operation.first  = column == 2'd0;
        operation.second = 1'b1;
        operation.issue  = chain_a;
      end
    endcase

    // Later terms of a dot product accumulate
    if (slot == 4'd1 || slot == 4'd2 || slot == 4'd5 || slot == 4'd7 || slot == 4'd10 || slot == 4'd11) begin
      operation.first = 1'b0;
    end
    return operation;
  endfunction

  always_comb begin
    stream_op = nop();
    if (stream_run) begin
      stream_op = stream_operation(tau, window, chain_a_live, chain_b_live);
    end
  end

  // First gain: four terms of phase 0 in ticks 128, 132, 136, 140, channels 3, 2, 0, 1
  op_t  gain0_op;
  logic gain0_term;

  function automatic op_t gain0_operation(input logic first);
    op_t operation;
    operation        = make_op(C_U, 4'd0, 1'b1, X_TOTAL, 2'd0, I_ZERO, 2'd0, 1'b0, SHIFT_14);
    operation.first  = first;
    operation.second = 1'b1;
    return operation;
  endfunction

  assign gain0_term = busy && tick >= GAIN0_FIRST && tick < STREAM_FIRST && tick[1:0] == 2'd0;

  always_comb begin
    gain0_op = nop();
    if (gain0_term) begin
      gain0_op = gain0_operation(tick == GAIN0_FIRST);
    end
  end

  // Operation of this cycle decoded from the line position, for the check of the registered one
  op_t decoded_op;

  assign decoded_op = factor_run ? factor_op : (stream_run ? stream_op : gain0_op);

  // Operation of the next cycle. A start needs no term here, because a line begins at tick -2 where
  // nothing issues.
  logic signed [11:0] tick_next;
  logic               factor_next;
  logic               gain0_next;
  logic               chain_b_next;
  logic               chain_a_next;
  op_t                op_next;

  assign tick_next    = tick + 12'sd1;
  assign factor_next  = busy && !finish && tick_next >= 12'sd0 && tick_next < FACTOR_END;
  assign gain0_next   = busy && !finish && tick_next >= GAIN0_FIRST && tick_next < STREAM_FIRST &&
                        tick_next[1:0] == 2'd0;
  assign chain_b_next = stream_next && phase_next + 7'sd1 < phases;
  assign chain_a_next = stream_next && phase_next + 7'sd2 < phases;

  always_comb begin
    logic [4:0] destination;
    op_next     = nop();
    destination = TO_NONE;
    if (factor_next) begin
      op_next = factor_operation(tick_next[6:2], destination);
    end else if (stream_next) begin
      op_next = stream_operation(tau_next, window_next, chain_a_next, chain_b_next);
    end else if (gain0_next) begin
      op_next = gain0_operation(tick_next == GAIN0_FIRST);
    end
  end

  // Register the operation a cycle ahead, because decoding the tick counter in front of the operand
  // selects was the slowest path into the complex unit at the slow corner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op <= nop();
    end else begin
      op <= op_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (op == decoded_op);
    end
  end

  // Set read for entries: the head in the factor program, else the set of the column being read
  always_comb begin
    logic [1:0] set;
    entry = op.coef_select[2:0];
    set   = turn;
    if (stream_run) begin
      set = (tau == 4'd3 || tau == 4'd6 || tau == 4'd7 || tau >= 4'd9) ? previous_set : column_set;
    end
    place = set - turn;
  end

  // Coefficient
  logic signed [35:0] coef_value;

  always_comb begin
    case (op.coef)
      C_ENTRY: coef_value = entry_value;
      C_PIVOT: coef_value = {real_head[op.coef_select[1:0]], 18'sd0};
      C_SCALE: coef_value = {18'({turn + 3'd1, 12'd0}), 18'sd0};
      C_SEED:  coef_value = {18'(seed), 18'sd0};
      C_GAIN:  coef_value = {gain_i, gain_q};
      C_U:     coef_value = u_held;
      C_DINV:  coef_value = {dinv_held[op.coef_select[1:0]], 18'sd0};
      default: coef_value = '0;
    endcase
  end

  // Data
  logic signed [35:0] data_value;

  always_comb begin
    case (op.data)
      X_KERNEL: data_value = {18'(kernel_i), 18'(kernel_q)};
      X_Z:      data_value = {z_i[op.data_select], z_q[op.data_select]};
      X_TOTAL:  data_value = {total_i, total_q};
      X_U:      data_value = complex_head[U0 + 4'(op.data_select)];
      X_FACTOR: begin
        case (op.data_select)
          2'd0:    data_value = complex_head[L10];
          2'd1:    data_value = complex_head[L21];
          default: data_value = complex_head[M20];
        endcase
      end
      X_NU:     data_value = nu_value;
      X_NORMAL: data_value = {18'(normal), 18'sd0};
      X_MANT:   data_value = {mant, 18'sd0};
      X_Q:      data_value = {q_i, q_q};
      default:  data_value = '0;
    endcase
  end

  // Initial term
  logic signed [35:0] init_value;

  always_comb begin
    case (op.init)
      I_KERNEL: init_value = {18'(kernel2_i), 18'(kernel2_q)};
      I_Z:      init_value = {z_i[op.init_select], z_q[op.init_select]};
      I_DIAG:   init_value = {diagonal, 18'sd0};
      I_PIVOT:  init_value = {real_head[op.init_select], 18'sd0};
      I_U:      init_value = complex_head[U0 + 4'(op.init_select)];
      I_FACTOR: begin
        case (op.init_select)
          2'd0:    init_value = complex_head[M20];
          2'd1:    init_value = complex_head[M30];
          default: init_value = complex_head[M31];
        endcase
      end
      I_AENTRY: init_value = {a_entry_i, a_entry_q};
      default:  init_value = op.init_select == 2'd1 ? {18'sd16384, 18'sd0} : '0;
    endcase
  end

  assign coef_i = real_part(coef_value);
  assign coef_q = imag_part(coef_value);
  assign data_i = real_part(data_value);
  assign data_q = imag_part(data_value);
  assign init_i = real_part(init_value);
  assign init_q = imag_part(init_value);

  azc_cmac u_cmac (
    .clk         (clk),
    .issue       (op.issue),
    .coef_i      (coef_i),
    .coef_q      (coef_q),
    .coef_conj   (op.conj),
    .data_i      (data_i),
    .data_q      (data_q),
    .init_i      (init_i),
    .init_q      (init_q),
    .init_negate (op.init_negate),
    .negate      (op.negate),
    .first       (op.first),
    .second      (op.second),
    .round       (op.round),
    .shift       (op.shift),
    .result_i    (result_i),
    .result_q    (result_q),
    .sum_i       (sum_i),
    .sum_q       (sum_q)
  );

  // Serial unit: z = scale * y per channel in the window, Newton steps in the factor program, and chain B
  // in slots 3 and 4
  logic [3:0]         su_mode;
  su_a_t              su_a;
  su_b_t              su_b;
  logic [1:0]         su_channel;
  logic               y_capture;
  logic               y_from_kernel;
  logic signed [17:0] su_value;
  logic [35:0]        power;

  always_comb begin
    su_mode       = SU_IDLE;
    su_a          = A_SCALE;
    su_b          = B_Y_SUM;
    su_channel    = 2'd0;
    y_capture     = 1'b0;
    y_from_kernel = 1'b0;
    if (factor_run && newton1_step) begin
      su_mode = SU_ERROR;
      su_a    = A_SEED;
      su_b    = B_NORMAL;
    end
    if (factor_run && newton2_step) begin
      su_mode = SU_ROUND10;
      su_a    = A_SEED_LATE;
      su_b    = B_ERROR;
    end
    if (stream_run) begin
      case (tau)
        4'd0, 4'd5, 4'd8, 4'd11: begin
          su_mode       = SU_HOLD;
          su_a          = A_SCALE;
          su_b          = B_Y_SUM;
          y_capture     = 1'b1;
          y_from_kernel = kernel_ahead;
        end
        4'd1, 4'd6, 4'd9, 4'd12: begin
          su_mode = SU_ADD;
          su_a    = A_Y_I;
          su_b    = B_SCALE_DIFF;
        end
        4'd2, 4'd7, 4'd10, 4'd13: begin
          su_mode = SU_SUBTRACT;
          su_a    = A_Y_Q;
          su_b    = B_SCALE_SUM;
        end
        default: begin
          case (window)
            2'd0: begin
              if (tau == 4'd3) begin
                su_mode = SU_SQUARE_FIRST;
                su_a    = A_GAIN_I;
                su_b    = B_GAIN_I;
              end else begin
                su_mode = SU_SQUARE_SECOND;
                su_a    = A_GAIN_Q;
                su_b    = B_GAIN_Q;
              end
            end
            2'd1: begin
              su_mode = SU_IDLE;
              if (tau == 4'd3) begin
                su_mode = SU_ROUND10;
              end
              su_a    = A_SEED;
              su_b    = B_ERROR;
            end
            default: begin
              su_mode = SU_ROUND13;
              su_a    = A_Q;
              su_b    = B_DINV;
            end
          endcase
          if (!chain_b_live) begin
            su_mode = SU_IDLE;
          end
        end
      endcase
      su_channel = channel_ahead;
      if ((tau <= 4'd2 && !previous_live) || (tau >= 4'd5 && !column_live)) begin
        su_mode = SU_IDLE;
      end
    end
  end

  // y captured for a z product: the result of the complex unit, or y0 = round(r0, 1) from the kernel port
  logic signed [17:0] y_source_i;
  logic signed [17:0] y_source_q;
  logic signed [17:0] y_i;
  logic signed [17:0] y_q;

  assign y_source_i = y_from_kernel ? 18'((19'(kernel1_i) + 19'sd1) >>> 1) : result_i;
  assign y_source_q = y_from_kernel ? 18'((19'(kernel1_q) + 19'sd1) >>> 1) : result_q;

  always_ff @(posedge clk) begin
    if (y_capture) begin
      y_i <= y_source_i;
      y_q <= y_source_q;
    end
  end

  // Scale of the channel of this z product, and the one for the scale products of chain B
  word_t [3:0]        scale_i;
  word_t [3:0]        scale_q;
  word_t [3:0]        scale_next_i;
  word_t [3:0]        scale_next_q;
  logic signed [17:0] su_a_value;
  logic signed [19:0] su_b_value;

  always_comb begin
    logic signed [17:0] channel_i;
    logic signed [17:0] channel_q;
    channel_i = scale_i[su_channel];
    channel_q = scale_q[su_channel];
    case (su_a)
      A_SCALE:     su_a_value = channel_i;
      A_Y_I:       su_a_value = y_i;
      A_Y_Q:       su_a_value = y_q;
      A_GAIN_I:    su_a_value = gain_i;
      A_GAIN_Q:    su_a_value = gain_q;
      A_SEED:      su_a_value = 18'(seed);
      A_SEED_LATE: su_a_value = 18'(seed_late);
      default:     su_a_value = tau == 4'd3 ? q_i : q_q;
    endcase
    case (su_b)
      B_Y_SUM:      su_b_value = 20'(y_source_i) + 20'(y_source_q);
      B_SCALE_DIFF: su_b_value = 20'(channel_q) - 20'(channel_i);
      B_SCALE_SUM:  su_b_value = 20'(channel_i) + 20'(channel_q);
      B_GAIN_I:     su_b_value = 20'(gain_i);
      B_GAIN_Q:     su_b_value = 20'(gain_q);
      B_NORMAL:     su_b_value = 20'(normal);
      B_ERROR:      su_b_value = 20'(error_late);
      default:      su_b_value = 20'(dinv_held[su_channel]);
    endcase
  end

  azc_solver_serial u_serial (
    .clk    (clk),
    .mode   (su_mode),
    .a      (su_a_value),
    .b      (su_b_value),
    .value  (su_value),
    .power  (power)
  );

  // Controls of the serial unit at its combine stage, two cycles after issue
  logic [1:0][3:0] su_mode_pipe;
  logic [1:0][1:0] su_channel_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      su_mode_pipe[0] <= SU_IDLE;
      su_mode_pipe[1] <= SU_IDLE;
    end else begin
      su_mode_pipe[0] <= su_mode;
      su_mode_pipe[1] <= su_mode_pipe[0];
    end
  end

  always_ff @(posedge clk) begin
    su_channel_pipe[0] <= su_channel;
    su_channel_pipe[1] <= su_channel_pipe[0];
  end

  // z of the column: the imaginary part waits for the real part so both change together
  logic signed [17:0] z_pending_q;

  always_ff @(posedge clk) begin
    if (stream_run && su_mode_pipe[1] == SU_ADD) begin
      z_pending_q <= su_value;
    end
    if (stream_run && su_mode_pipe[1] == SU_SUBTRACT) begin
      z_i[su_channel_pipe[1]] <= su_value;
      z_q[su_channel_pipe[1]] <= z_pending_q;
    end
  end

  // Reciprocal: normalize a pivot or |G|^2, seed, and round the inverse or q
  logic [35:0]        norm_value;
  logic [5:0]         leading;
  logic               norm_zero;
  logic               normalize;
  logic signed [39:0] shift_product;
  logic [5:0]         shift_exponent;
  logic signed [17:0] shifted;
  logic [16:0]        normalized;
  logic               factor_normalize;
  logic               stream_normalize;
  logic               factor_inverse;
  logic [5:0]         exponent;
  logic               gain_zero;
  logic [7:0][6:0]    exponent_pipe;
  logic signed [39:0] q_hold;

  // Pivot normalization in the result cycles of a pivot step
  assign factor_normalize = first_pivot || pivot_pipe[2];
  assign stream_normalize = stream_run && window == 2'd0 && tau == 4'd7 && chain_b_live;
  assign factor_inverse   = newton2_pipe[2];
  assign normalize        = factor_normalize || stream_normalize;

  always_comb begin
    if (stream_normalize) begin
      norm_value = power;
    end else if (first_pivot) begin
      norm_value = 36'(diagonal);
    end else begin
      norm_value = result_i > 18'sd0 ? 36'(result_i) : 36'd0;
    end
    if (factor_inverse) begin
      shift_product  = 40'(mant);
      shift_exponent = exponent_pipe[7][5:0];
    end else if (sum_ahead) begin
      shift_product  = sum_i;
      shift_exponent = exponent;
    end else begin
      shift_product  = q_hold;
      shift_exponent = exponent;
    end
  end

  azc_recip u_recip (
    .value      (norm_value),
    .leading    (leading),
    .zero       (norm_zero),
    .normalized (normalized),
    .product    (shift_product),
    .exponent   (shift_exponent),
    .shifted    (shifted),
    .normal     (normal),
    .seed       (seed)
  );

  logic [3:0][9:0] seed_pipe;

  always_ff @(posedge clk) begin
    if (normalize) begin
      normal <= normalized;
    end
    if (stream_normalize) begin
      exponent  <= leading;
      gain_zero <= norm_zero;
    end
    exponent_pipe[0] <= {norm_zero, leading};
    for (int k = 1; k < 8; k++) begin
      exponent_pipe[k] <= exponent_pipe[k-1];
    end
    seed_pipe[0] <= seed;
    for (int k = 1; k < 4; k++) begin
      seed_pipe[k] <= seed_pipe[k-1];
    end
    error_early <= factor_run ? su_value : result_i;
    error_late  <= error_early;
    if (su_mode_pipe[1] == SU_ROUND10) begin
      mant <= su_value;
    end
    if (stream_run && window == 2'd2 && tau == 4'd1) begin
      q_hold <= sum_q;
      q_i    <= gain_zero ? 18'sd0 : shifted;
    end
    if (stream_run && window == 2'd2 && tau == 4'd2) begin
      q_q <= gain_zero ? 18'sd0 : shifted;
    end
  end

  assign seed_late = seed_pipe[3];

  // Factor store writes: results of the complex unit, and pivot inverses
  always_comb begin
    write_complex = '0;
    write_real    = '0;
    complex_data  = {result_i, result_q};
    real_data     = result_i;
    if (destination_pipe[2][4]) begin
      write_complex[destination_pipe[2][3:0]] = 1'b1;
    end
    if (destination_pipe[2][4:2] == 3'b011) begin
      write_real[destination_pipe[2][1:0]] = 1'b1;
    end
    if (factor_inverse) begin
      write_real[slot_pipe[2]] = 1'b1;
      real_data = exponent_pipe[7][6] ? 18'sd0 : shifted;
    end
  end

  // Captures of u for chain A and of the pivot inverses for chain B, when their set is at the head; u_c is
  // taken in the four cycles before its gain term
  logic       u_capture;
  logic [1:0] u_channel;
  logic       dinv_capture;
  logic [3:0] gain0_index;

  assign gain0_index = 4'(tick - (GAIN0_FIRST - 12'sd4));

  always_comb begin
    u_capture = 1'b0;
    u_channel = window;
    if (busy && !stream_run && tick >= GAIN0_FIRST - 12'sd4 && tick < STREAM_FIRST - 12'sd1) begin
      u_capture = turn == ahead_set;
      case (gain0_index[3:2])
        2'd0:    u_channel = 2'd3;
        2'd1:    u_channel = 2'd2;
        2'd2:    u_channel = 2'd0;
        default: u_channel = 2'd1;
      endcase
    end
    if (stream_run && tau >= 4'd9 && tau <= 4'd12) begin
      u_capture = turn == ahead_set;
      u_channel = window;
    end
    dinv_capture = stream_run && window == 2'd1 && tau <= 4'd3 && turn == next_set;
  end

  always_ff @(posedge clk) begin
    if (u_capture) begin
      u_held <= complex_head[U0 + 4'(u_channel)];
    end
    if (dinv_capture) begin
      for (int c = 0; c < 4; c++) begin
        dinv_held[c] <= real_head[c];
      end
    end
  end

  // Gain of chain B and the scale of each phase
  always_ff @(posedge clk) begin
    if (stream_run && window == 2'd0 && tau == 4'd2) begin
      gain_i <= result_i;
      gain_q <= result_q;
    end
    if (stream_run && su_mode_pipe[1] == SU_ROUND13 && tau == 4'd5) begin
      scale_next_i[window] <= su_value;
    end
    if (stream_run && su_mode_pipe[1] == SU_ROUND13 && tau == 4'd6) begin
      scale_next_q[window] <= su_value;
    end
    if (stream_run && tau == 4'd1 && (window == 2'd3 || window == 2'd0)) begin
      scale_next_i[window == 2'd3 ? 0 : 1] <= result_i;
      scale_next_q[window == 2'd3 ? 0 : 1] <= result_q;
    end
    if (stream_run && window == 2'd0 && tau == 4'd2) begin
      for (int channel = 0; channel < 4; channel++) begin
        scale_i[channel] <= scale_next_i[channel];
        scale_q[channel] <= scale_next_q[channel];
      end
    end
  end

  // Weights: w2 and w3 after slot 5, w1 after slot 9, w0 after slot 13, then the write
  logic signed [15:0] last_i;
  logic signed [15:0] last_q;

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

  logic [6:0] column_address;
  logic [6:0] previous_address;
  logic       write_due;

  assign column_address = {phase[4:0], window};

  always_ff @(posedge clk) begin
    if (stream_run && tau == 4'd6) begin
      wt_data[95:64]  <= {result_i[15:0], result_q[15:0]};
      wt_data[127:96] <= {last_i, last_q};
      previous_address <= column_address - 7'd1;
    end
    if (stream_run && tau == 4'd10) begin
      wt_data[63:32] <= {result_i[15:0], result_q[15:0]};
    end
    if (stream_run && tau == 4'd0 && write_due) begin
      wt_data[31:0] <= {result_i[15:0], result_q[15:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_due <= 1'b0;
      wt_valid  <= 1'b0;
      wt_addr   <= '0;
    end else begin
      if (stream_run && tau == 4'd0 && write_due) begin
        wt_addr <= previous_address;
      end
      if (stream_run && tau == 4'd13) begin
        write_due <= previous_live;
      end else if (tau == 4'd0) begin
        write_due <= 1'b0;
      end
      wt_valid <= stream_run && tau == 4'd0 && write_due;
    end
  end

endmodule
