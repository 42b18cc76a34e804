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

  logic signed [LOW_WIDTH:0]              b_low;
  logic signed [MID_WIDTH:0]              b_mid;
  logic signed [HIGH_WIDTH-1:0]           b_high;
  logic signed [A_WIDTH+LOW_WIDTH:0]      low_product;
  logic signed [A_WIDTH+MID_WIDTH:0]      mid_product;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0]   high_product;

  // Split b into two unsigned parts and a signed top part
  assign b_low = {1'b0, b[LOW_WIDTH-1:0]};
  assign b_mid = {1'b0, b[LOW_WIDTH+MID_WIDTH-1:LOW_WIDTH]};
  assign b_high = b[B_WIDTH-1:LOW_WIDTH+MID_WIDTH];

  // Register the three partial products, each from its own copy of a, which the caller registers three times to
  // share out the fanout
  always_ff @(posedge clk) begin
    low_product <= a_low * b_low;
    mid_product <= a_mid * b_mid;
    high_product <= a_high * b_high;
  end

  // Add them with their weights
  always_ff @(posedge clk) begin
    product <= (WIDTH'(high_product) <<< (LOW_WIDTH + MID_WIDTH)) + (WIDTH'(mid_product) <<< LOW_WIDTH) + WIDTH'(low_product);
  end

endmodule
