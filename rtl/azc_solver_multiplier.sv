// Booth multiplier

// product = a * (b + addend + carry). Booth rows are summed by a Dadda tree into two rows and one
// carry-propagate adder; the addition of b is kept in this module so that it is timed with the multiply.
// A fast multiplier recodes in radix 4, which needs no triple of a, and the others in radix 8, which gives
// fewer rows.
module azc_solver_multiplier #(
  parameter int A_BITS = 18,
  parameter int B_BITS = 20,
  parameter bit ADD    = 1'b1,
  parameter bit FAST   = 1'b0
) (
  input  logic signed [A_BITS-1:0]        a,
  input  logic signed [B_BITS-1:0]        b,
  input  logic signed [B_BITS-1:0]        addend,
  input  logic                            carry,
  output logic signed [A_BITS+B_BITS-1:0] product
);

  localparam int P_BITS     = A_BITS + B_BITS;
  localparam int DIGIT_BITS = FAST ? 2 : 3;
  localparam int ROWS       = (B_BITS + DIGIT_BITS - 1) / DIGIT_BITS;
  localparam int WIDTH      = A_BITS + DIGIT_BITS - 1;
  localparam int HEIGHT     = ROWS + 2;
  localparam int LEVELS     = HEIGHT > 9 ? 5 : 4;

  // Sign-extension constant: each row carries an inverted sign bit, and this term removes the offset
  function automatic logic [P_BITS-1:0] sign_constant();
    logic [P_BITS-1:0] value;
    value = '0;
    for (int row = 0; row < ROWS; row++) begin
      value = value - (P_BITS'(1) << (WIDTH - 1 + DIGIT_BITS * row));
    end
    return value;
  endfunction

  localparam logic [P_BITS-1:0] SIGN_CONSTANT = sign_constant();

  // Multiple of a, and the recoded factor
  logic signed [WIDTH-1:0]  single;
  logic signed [B_BITS-1:0] factor;
  logic [DIGIT_BITS*ROWS:0] digits;

  assign single = WIDTH'(a);
  assign digits = {{(DIGIT_BITS * ROWS - B_BITS){factor[B_BITS-1]}}, factor, 1'b0};

  // Form the factor on a prefix adder in a fast multiplier, because a ripple chain there leads the path into
  // the Booth rows. The carry enters as the low bit of both operands of a sum one bit wider.
  if (FAST && ADD) begin : g_fast_factor
    logic [B_BITS:0] factor_sum;

    azc_part_adder #(
      .WIDTH(B_BITS + 1)
    ) u_factor (
      .a  ({b, carry}),
      .b  ({addend, carry}),
      .sum(factor_sum)
    );

    assign factor = factor_sum[B_BITS:1];
  end else begin : g_small_factor
    assign factor = ADD ? b + addend + B_BITS'(carry) : b;
  end

  // Booth rows
  logic [WIDTH-1:0] rows [ROWS];
  logic [ROWS-1:0]  negative;

  if (FAST) begin : g_radix4
    always_comb begin
      for (int row = 0; row < ROWS; row++) begin
        logic [2:0]       digit;
        logic [WIDTH-1:0] magnitude;
        digit = digits[2*row +: 3];
        case (digit)
          3'b001, 3'b010, 3'b101, 3'b110: magnitude = single;
          3'b011, 3'b100:                 magnitude = single << 1;
          default:                        magnitude = '0;
        endcase
        negative[row] = digit[2];
        rows[row] = magnitude ^ {WIDTH{digit[2]}};
        rows[row][WIDTH-1] = ~rows[row][WIDTH-1];
      end
    end
  end else begin : g_radix8
    logic signed [WIDTH-1:0] triple;

    assign triple = single + (single <<< 1);

    always_comb begin
      for (int row = 0; row < ROWS; row++) begin
        logic [3:0]       digit;
        logic [WIDTH-1:0] magnitude;
        digit = digits[3*row +: 4];
        case (digit)
          4'b0001, 4'b0010, 4'b1101, 4'b1110: magnitude = single;
          4'b0011, 4'b0100, 4'b1011, 4'b1100: magnitude = single << 1;
          4'b0101, 4'b0110, 4'b1001, 4'b1010: magnitude = triple;
          4'b0111, 4'b1000:                   magnitude = single << 2;
          default:                            magnitude = '0;
        endcase
        negative[row] = digit[3];
        rows[row] = magnitude ^ {WIDTH{digit[3]}};
        rows[row][WIDTH-1] = ~rows[row][WIDTH-1];
      end
    end
  end

  // Dadda reduction of the bit columns to two rows
  localparam int TARGETS [5] = '{9, 6, 4, 3, 2};

  logic [P_BITS-1:0] sum_row;
  logic [P_BITS-1:0] carry_row;

  always_comb begin
    logic heap [P_BITS][HEIGHT];
    logic next [P_BITS][HEIGHT];
    int   height [P_BITS];
    int   next_height [P_BITS];
    int   target;
    int   level;

    // Place the row bits, the negation bits and the constant
    for (int column = 0; column < P_BITS; column++) begin
      height[column] = 0;
      heap[column] = '{default: 1'b0};
    end
    for (int row = 0; row < ROWS; row++) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (DIGIT_BITS * row + bit_index < P_BITS) begin
          heap[DIGIT_BITS*row+bit_index][height[DIGIT_BITS*row+bit_index]] = rows[row][bit_index];
          height[DIGIT_BITS*row+bit_index]++;
        end
      end
      heap[DIGIT_BITS*row][height[DIGIT_BITS*row]] = negative[row];
      height[DIGIT_BITS*row]++;
    end
    for (int column = 0; column < P_BITS; column++) begin
      if (SIGN_CONSTANT[column]) begin
        heap[column][height[column]] = 1'b1;
        height[column]++;
      end
    end

    // Reduce to the Dadda heights 6, 4, 3 and 2, after 9 for the taller radix-4 heap. Whole columns are
    // cleared and copied, to keep the elaborated loop count within the front end's unroll limit.
    for (level = 0; level < LEVELS; level++) begin
      target = TARGETS[5-LEVELS+level];
      for (int column = 0; column < P_BITS; column++) begin
        next_height[column] = 0;
        next[column] = '{default: 1'b0};
      end
      for (int column = 0; column < P_BITS; column++) begin
        int remaining;
        int k;
        remaining = height[column] + next_height[column];
        k = 0;
        while (remaining > target) begin
          if (remaining - target >= 2 && height[column] - k >= 3) begin
            next[column][next_height[column]] = heap[column][k] ^ heap[column][k+1] ^ heap[column][k+2];
            next_height[column]++;
            if (column + 1 < P_BITS) begin
              next[column+1][next_height[column+1]] = (heap[column][k] & heap[column][k+1]) |
                                                      (heap[column][k+2] & (heap[column][k] | heap[column][k+1]));
              next_height[column+1]++;
            end
            k += 3;
            remaining -= 2;
          end else begin
            next[column][next_height[column]] = heap[column][k] ^ heap[column][k+1];
            next_height[column]++;
            if (column + 1 < P_BITS) begin
              next[column+1][next_height[column+1]] = heap[column][k] & heap[column][k+1];
              next_height[column+1]++;
            end
            k += 2;
            remaining -= 1;
          end
        end
        while (k < height[column]) begin
          next[column][next_height[column]] = heap[column][k];
          next_height[column]++;
          k++;
        end
      end
      for (int column = 0; column < P_BITS; column++) begin
        height[column] = next_height[column];
        heap[column] = next[column];
      end
    end

    for (int column = 0; column < P_BITS; column++) begin
      sum_row[column] = height[column] > 0 ? heap[column][0] : 1'b0;
      carry_row[column] = height[column] > 1 ? heap[column][1] : 1'b0;
    end
  end

  // Final addition, on a prefix adder where the product is on a critical path. Synthesis maps a plain
  // sum to a ripple chain, which is smaller but left the complex unit 0.42 ns past the clock.
  if (FAST) begin : g_fast_product
    azc_part_adder #(
      .WIDTH(P_BITS)
    ) u_product (
      .a  (sum_row),
      .b  (carry_row),
      .sum(product)
    );
  end else begin : g_small_product
    assign product = sum_row + carry_row;
  end

endmodule
