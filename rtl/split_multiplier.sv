// Two-stage signed multiplier

module split_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 16
) (
  input  logic                                clk,
  input  logic signed [A_WIDTH-1:0]           a_low,
  input  logic signed [A_WIDTH-1:0]           a_mid,
  input  logic signed [A_WIDTH-1:0]           a_high,
  input  logic signed [B_WIDTH-1:0]           b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]   product
);

  localparam int LOW_WIDTH = (B_WIDTH + 2) / 3;
  localparam int MID_WIDTH = (B_WIDTH - LOW_WIDTH) / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH - MID_WIDTH;
  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int PART = A_WIDTH + LOW_WIDTH + 1;
  localparam int SPLIT = PART / 2;

  // One part: the rows of a times a few bits of b, compressed to a sum word and a carry word. In the signed top
  // part the last row is subtracted, as an inverted row with its +1 in a row of its own.
  function automatic logic [2*PART-1:0] compress(input logic signed [A_WIDTH-1:0] a, input logic [LOW_WIDTH-1:0] bits,
                                                 input int count, input logic top);
    logic [PART-1:0] rows [8];
    logic [PART-1:0] x;
    logic [PART-1:0] y;
    logic [PART-1:0] z;
    for (int i = 0; i < 8; i++) begin
      rows[i] = '0;
    end
    for (int i = 0; i < LOW_WIDTH; i++) begin
      if (top && (i == count - 1)) begin
        rows[i] = bits[i] ? (PART'(~a) << i) : '0;
        rows[7] = PART'(bits[i]) << i;
      end else if (i < count) begin
        rows[i] = bits[i] ? (PART'(a) << i) : '0;
      end
    end

    // Rows 0 to 5 in two groups of three
    x = rows[0];
    y = rows[1];
    z = rows[2];
    rows[0] = x ^ y ^ z;
    rows[1] = ((x & y) | (x & z) | (y & z)) << 1;
    x = rows[3];
    y = rows[4];
    z = rows[5];
    rows[3] = x ^ y ^ z;
    rows[4] = ((x & y) | (x & z) | (y & z)) << 1;

    // Six words left: two groups of three
    x = rows[0];
    y = rows[1];
    z = rows[3];
    rows[0] = x ^ y ^ z;
    rows[1] = ((x & y) | (x & z) | (y & z)) << 1;
    x = rows[4];
    y = rows[6];
    z = rows[7];
    rows[3] = x ^ y ^ z;
    rows[4] = ((x & y) | (x & z) | (y & z)) << 1;

    // Four words left: three, then two
    x = rows[0];
    y = rows[1];
    z = rows[3];
    rows[0] = x ^ y ^ z;
    rows[1] = ((x & y) | (x & z) | (y & z)) << 1;
    x = rows[0];
    y = rows[1];
    z = rows[4];
    rows[0] = x ^ y ^ z;
    rows[1] = ((x & y) | (x & z) | (y & z)) << 1;
    compress = {rows[1], rows[0]};
  endfunction

  // Add a part's two words in halves: the low half with its carry out, the high half without that carry
  function automatic logic [PART:0] split_add(input logic [2*PART-1:0] words);
    logic [PART-1:0]       sum_word;
    logic [PART-1:0]       carry_word;
    logic [SPLIT:0]        low_half;
    logic [PART-SPLIT-1:0] high_half;
    {carry_word, sum_word} = words;
    low_half = {1'b0, sum_word[SPLIT-1:0]} + {1'b0, carry_word[SPLIT-1:0]};
    high_half = sum_word[PART-1:SPLIT] + carry_word[PART-1:SPLIT];
    split_add = {low_half[SPLIT], high_half, low_half[SPLIT-1:0]};
  endfunction

  // Register the three parts, each from its own copy of a, which the caller registers three times to share out
  // the fanout; b splits into two unsigned parts and a signed top part
  logic [PART:0] low_part;
  logic [PART:0] mid_part;
  logic [PART:0] high_part;

  always_ff @(posedge clk) begin
    low_part <= split_add(compress(a_low, LOW_WIDTH'(b[LOW_WIDTH-1:0]), LOW_WIDTH, 1'b0));
    mid_part <= split_add(compress(a_mid, LOW_WIDTH'(b[LOW_WIDTH+MID_WIDTH-1:LOW_WIDTH]), MID_WIDTH, 1'b0));
    high_part <= split_add(compress(a_high, LOW_WIDTH'(b[B_WIDTH-1:LOW_WIDTH+MID_WIDTH]), HIGH_WIDTH, 1'b1));
  end

  // A part's value: its halves, sign-extended, and the low half's carry. Each part's product stays far inside
  // PART bits, so the high half never wraps.
  function automatic logic [WIDTH-1:0] part_value(input logic [PART:0] part);
    part_value = WIDTH'(signed'(part[PART-1:0])) + (WIDTH'(part[PART]) << SPLIT);
  endfunction

  // Add the parts with their weights
  always_ff @(posedge clk) begin
    product <= (part_value(high_part) << (LOW_WIDTH + MID_WIDTH)) + (part_value(mid_part) << LOW_WIDTH) + part_value(low_part);
  end

endmodule
