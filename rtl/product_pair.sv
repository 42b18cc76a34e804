// Pipelined pair product

module product_pair (
  input  logic               clk,
  input  logic signed [16:0] a0,
  input  logic signed [15:0] b0,
  input  logic signed [16:0] a1,
  input  logic signed [15:0] b1,
  input  logic               subtract,
  output logic signed [33:0] sum
);

  logic signed [8:0]  b0_low;
  logic signed [7:0]  b0_high;
  logic signed [8:0]  b1_low;
  logic signed [7:0]  b1_high;
  logic signed [24:0] low0;
  logic signed [24:0] high0;
  logic signed [24:0] low1;
  logic signed [24:0] high1;
  logic               subtract_held;
  logic signed [33:0] product0;
  logic signed [33:0] product1;

  // Split b into an unsigned low byte and a signed high byte
  assign b0_low = {1'b0, b0[7:0]};
  assign b0_high = b0[15:8];
  assign b1_low = {1'b0, b1[7:0]};
  assign b1_high = b1[15:8];

  // Stage 1: byte partial products
  always_ff @(posedge clk) begin
    low0 <= a0 * b0_low;
    high0 <= a0 * b0_high;
    low1 <= a1 * b1_low;
    high1 <= a1 * b1_high;
    subtract_held <= subtract;
  end

  // Stage 2: merge the partial products and combine the pair
  assign product0 = 34'(low0) + (34'(high0) <<< 8);
  assign product1 = 34'(low1) + (34'(high1) <<< 8);

  always_ff @(posedge clk) begin
    if (subtract_held) begin
      sum <= product0 - product1;
    end else begin
      sum <= product0 + product1;
    end
  end

endmodule
