// Carry-save product pool

module product_pool #(
  parameter int          COUNT = 2,
  parameter int          A_WIDTH = 17,
  parameter int          B_WIDTH = 16,
  parameter int          WIDTH = 34,
  parameter logic [3:0]  NEGATE = 4'b0000,
  parameter logic [63:0] OFFSET = 64'd0,
  parameter bit          SQUARE = 1'b0
) (
  input  logic                     clk,
  input  logic [COUNT*A_WIDTH-1:0] a,
  input  logic [COUNT*B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]         sum,
  output logic [WIDTH-1:0]         carry
);

  // Size the rows: radix-4 digits of b, or the folded half of a square
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int FOLD = A_WIDTH / 2 + 1;
  localparam int PRODUCT_ROWS = SQUARE ? FOLD : DIGITS + 1;
  localparam int ROWS = COUNT * PRODUCT_ROWS + 1;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  // Add the offset and take off the weight of every sign bit that the rows carry inverted
  function automatic logic [63:0] constant_row();
    logic [63:0] value;
    value = OFFSET;
    for (int i = 0; i < COUNT; i++) begin
      for (int j = 0; j < (SQUARE ? A_WIDTH - 1 : DIGITS); j++) begin
        if ((SQUARE ? j + A_WIDTH : 2 * j + A_WIDTH) < WIDTH) begin
          value = value - (64'd1 << (SQUARE ? j + A_WIDTH : 2 * j + A_WIDTH));
        end
      end
    end
    return value;
  endfunction

  localparam int LEVELS = level_count();
  localparam logic [WIDTH-1:0] CONSTANT = WIDTH'(constant_row());

  logic [WIDTH-1:0] partial [0:ROWS-1];

  // Form the partial product rows of each product
  for (genvar i = 0; i < COUNT; i++) begin : g_product
    logic signed [A_WIDTH-1:0] a_part;

    assign a_part = a[i*A_WIDTH +: A_WIDTH];

    if (SQUARE) begin : g_square
      // Fold the square: bit x alone at column 2x, each pair x < y once at column x + y + 1.
      // Row r takes bits r and r + FOLD, whose columns never meet.
      for (genvar r = 0; r < FOLD; r++) begin : g_row
        logic [2*A_WIDTH-1:0] bits [0:1];

        for (genvar k = 0; k < 2; k++) begin : g_part
          localparam int X = r + k * FOLD;

          if (X < A_WIDTH) begin : g_used
            for (genvar c = 0; c < 2 * A_WIDTH; c++) begin : g_column
              localparam int Y = c - X - 1;

              if (c == 2 * X) begin : g_single
                assign bits[k][c] = a_part[X];
              end else if (Y > X && Y == A_WIDTH - 1) begin : g_sign_pair
                assign bits[k][c] = ~(a_part[X] & a_part[Y]);
              end else if (Y > X && Y < A_WIDTH) begin : g_pair
                assign bits[k][c] = a_part[X] & a_part[Y];
              end else begin : g_empty
                assign bits[k][c] = 1'b0;
              end
            end
          end else begin : g_unused
            assign bits[k] = '0;
          end
        end

        assign partial[i * PRODUCT_ROWS + r] = WIDTH'(bits[0] | bits[1]);
      end
    end else begin : g_booth
      logic [B_WIDTH+1:0] b_part;
      logic [DIGITS-1:0] single;
      logic [DIGITS-1:0] double;
      logic [DIGITS-1:0] negative;

      // Recode bits 2j + 1 to 2j - 1 of b into a digit of -2 to 2 and register it: b comes a cycle ahead of a
      assign b_part = {b[i*B_WIDTH + B_WIDTH - 1], b[i*B_WIDTH +: B_WIDTH], 1'b0};

      always_ff @(posedge clk) begin
        for (int j = 0; j < DIGITS; j++) begin
          single[j] <= b_part[2 * j + 1] ^ b_part[2 * j];
          double[j] <= (b_part[2 * j + 2] & ~b_part[2 * j + 1] & ~b_part[2 * j]) | (~b_part[2 * j + 2] & b_part[2 * j + 1] & b_part[2 * j]);
          negative[j] <= b_part[2 * j + 2] ^ NEGATE[i];
        end
      end

      for (genvar j = 0; j < DIGITS; j++) begin : g_digit
        logic [A_WIDTH:0]          magnitude;
        logic [A_WIDTH:0]          digit_row;
        logic [2*DIGITS+A_WIDTH:0] bits;

        always_comb begin
          if (single[j]) begin
            magnitude = {a_part[A_WIDTH-1], a_part};
          end else if (double[j]) begin
            magnitude = {a_part, 1'b0};
          end else begin
            magnitude = '0;
          end
        end

        // Invert for a negative digit, and add its one in the previous digit's free columns
        assign digit_row = magnitude ^ {(A_WIDTH + 1){negative[j]}};

        if (j == 0) begin : g_first
          assign bits = (2 * DIGITS + A_WIDTH + 1)'({~digit_row[A_WIDTH], digit_row[A_WIDTH-1:0]});
        end else begin : g_next
          assign bits = ((2 * DIGITS + A_WIDTH + 1)'({~digit_row[A_WIDTH], digit_row[A_WIDTH-1:0]}) << (2 * j))
                      | ((2 * DIGITS + A_WIDTH + 1)'(negative[j - 1]) << (2 * j - 2));
        end

        assign partial[i * PRODUCT_ROWS + j] = WIDTH'(bits);
      end

      assign partial[i * PRODUCT_ROWS + DIGITS] = WIDTH'(64'(negative[DIGITS - 1]) << (2 * DIGITS - 2));
    end
  end

  assign partial[ROWS - 1] = CONSTANT;

  // Reduce three rows to two at every level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int LEVEL_ROWS = rows_after(l);
    localparam int GROUPS = LEVEL_ROWS / 3;

    logic [WIDTH-1:0] rows [0:LEVEL_ROWS-1];
    logic [WIDTH-1:0] reduced [0:rows_after(l + 1)-1];

    for (genvar r = 0; r < LEVEL_ROWS; r++) begin : g_row
      if (l == 0) begin : g_first
        assign rows[r] = partial[r];
      end else begin : g_next
        assign rows[r] = g_level[l - 1].reduced[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] majority;

      assign majority = (rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2]) | (rows[3 * g + 1] & rows[3 * g + 2]);
      assign reduced[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      assign reduced[2 * g + 1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < LEVEL_ROWS; r++) begin : g_pass
      assign reduced[r - GROUPS] = rows[r];
    end
  end

  // Register the last two rows
  always_ff @(posedge clk) begin
    sum <= g_level[LEVELS - 1].reduced[0];
    carry <= g_level[LEVELS - 1].reduced[1];
  end

endmodule
