// Pipelined product pool

module product_pool #(
  parameter int COUNT = 3,
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 17
) (
  input  logic                       clk,
  input  logic [COUNT*A_WIDTH-1:0]   a,
  input  logic [COUNT*B_WIDTH-1:0]   b,
  output logic signed [34:0]         sum_p,
  output logic signed [34:0]         sum_q,
  output logic signed [34:0]         sum_r
);

  localparam int LOW_WIDTH = A_WIDTH + 9;
  localparam int HIGH_WIDTH = A_WIDTH + B_WIDTH - 8;

  logic [COUNT*A_WIDTH-1:0]   a_held;
  logic [COUNT*B_WIDTH-1:0]   b_held;
  logic signed [34:0]         product [0:3];

  // Register operands
  always_ff @(posedge clk) begin
    a_held <= a;
    b_held <= b;
  end

  // Multiply in two stages, split on the low byte of b
  for (genvar i = 0; i < 4; i++) begin : g_product
    if (i < COUNT) begin : g_used
      logic signed [A_WIDTH-1:0]    a_operand;
      logic signed [8:0]            b_low;
      logic signed [B_WIDTH-9:0]    b_high;
      logic signed [LOW_WIDTH-1:0]  low;
      logic signed [HIGH_WIDTH-1:0] high;

      assign a_operand = a_held[i*A_WIDTH +: A_WIDTH];
      assign b_low = {1'b0, b_held[i*B_WIDTH +: 8]};
      assign b_high = b_held[i*B_WIDTH+8 +: B_WIDTH-8];

      always_ff @(posedge clk) begin
        low <= a_operand * b_low;
        high <= a_operand * b_high;
      end

      assign product[i] = 35'(low) + (35'(high) <<< 8);
    end else begin : g_unused
      assign product[i] = '0;
    end
  end

  // Combine P = M1 + M2, Q = M1 - M3, R = M3 + M4
  always_ff @(posedge clk) begin
    sum_p <= product[0] + product[1];
    sum_q <= product[0] - product[2];
    sum_r <= product[2] + product[3];
  end

endmodule
