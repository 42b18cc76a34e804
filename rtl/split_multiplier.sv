// Two-stage signed multiplier

module split_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 16
) (
  input  logic                                clk,
  input  logic signed [A_WIDTH-1:0]           a,
  input  logic signed [B_WIDTH-1:0]           b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]   product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [LOW_WIDTH:0]              b_low;
  logic signed [HIGH_WIDTH-1:0]           b_high;
  logic signed [A_WIDTH+LOW_WIDTH:0]      low_product;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0]   high_product;

  // Split b into an unsigned low half and a signed high half
  assign b_low = {1'b0, b[LOW_WIDTH-1:0]};
  assign b_high = b[B_WIDTH-1:LOW_WIDTH];

  // Register the two partial products
  always_ff @(posedge clk) begin
    low_product <= a * b_low;
    high_product <= a * b_high;
  end

  // Add them with the high half weighted
  always_ff @(posedge clk) begin
    product <= ((A_WIDTH+B_WIDTH)'(high_product) <<< LOW_WIDTH) + (A_WIDTH+B_WIDTH)'(low_product);
  end

endmodule
