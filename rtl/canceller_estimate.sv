// Canceller estimate accumulator

module canceller_estimate (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               pipeline_enable,
  input  logic               accumulate,
  input  logic               first_term,
  input  logic [63:0]        weight,
  input  logic [31:0]        reference,
  input  logic               low_half,
  input  logic               low_term,
  input  logic               cleared,
  output logic signed [39:0] sum_re,
  output logic signed [39:0] sum_im
);

  logic               pipeline_clk;
  logic               sum_clk;
  logic signed [16:0] weight_re;
  logic signed [16:0] weight_im;
  logic signed [15:0] reference_re;
  logic signed [15:0] reference_im;
  logic signed [17:0] weight_sum;
  logic signed [16:0] reference_difference;
  logic signed [16:0] reference_sum;
  logic signed [34:0] product_im;
  logic signed [34:0] product_re;
  logic [2:0]         cleared_delayed;
  logic signed [39:0] term_re;
  logic signed [39:0] term_im;
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Select the signed high or unsigned low weight half
  always_comb begin
    if (low_half) begin
      weight_re = {1'b0, weight[47:32]};
      weight_im = {1'b0, weight[15:0]};
    end else begin
      weight_re = {weight[63], weight[63:48]};
      weight_im = {weight[31], weight[31:16]};
    end
  end

  assign reference_re = reference[31:16];
  assign reference_im = reference[15:0];

  // Multiply in three products: re = rr (wr + wi) - wi (rr + ri), im = rr (wr + wi) + wr (ri - rr)
  assign weight_sum = 18'(weight_re) + 18'(weight_im);
  assign reference_difference = 17'(reference_im) - 17'(reference_re);
  assign reference_sum = 17'(reference_re) + 17'(reference_im);

  product_pool #(
    .COUNT   (3),
    .A_WIDTH (18),
    .B_WIDTH (17)
  ) u_pool (
    .clk   (pipeline_clk),
    .a     ({18'(weight_im), 18'(weight_re), weight_sum}),
    .b     ({reference_sum, reference_difference, 17'(reference_re)}),
    .sum_p (product_im),
    .sum_q (product_re),
    .sum_r ()
  );

  // Carry the clear flag with the products
  always_ff @(posedge pipeline_clk) begin
    cleared_delayed <= {cleared_delayed[1:0], cleared};
  end

  // Scale the high half << 8, the low half >>> 8
  always_comb begin
    if (cleared_delayed[2]) begin
      term_re = '0;
      term_im = '0;
    end else if (low_term) begin
      term_re = 40'(product_re >>> 8);
      term_im = 40'(product_im >>> 8);
    end else begin
      term_re = {product_re[31:0], 8'd0};
      term_im = {product_im[31:0], 8'd0};
    end
  end

  // Start from 2^15, the rounding constant of rnd(acc, 16), to keep an adder off the residual path
  assign base_re = first_term ? 40'sd32768 : sum_re;
  assign base_im = first_term ? 40'sd32768 : sum_im;

  // Accumulate in 40 wrapping bits
  always_ff @(posedge sum_clk) begin
    sum_re <= base_re + term_re;
    sum_im <= base_im + term_im;
  end

endmodule
