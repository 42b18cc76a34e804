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
  logic signed [33:0] product_re;
  logic signed [33:0] product_im;
  logic [1:0]         low_delayed;
  logic [1:0]         cleared_delayed;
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

  // Select the weight half: signed high or unsigned low 16 bits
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

  // Complex product w * r over two pairs
  product_pair u_pair_re (
    .clk      (pipeline_clk),
    .a0       (weight_re),
    .b0       (reference_re),
    .a1       (weight_im),
    .b1       (reference_im),
    .subtract (1'b1),
    .sum      (product_re)
  );

  product_pair u_pair_im (
    .clk      (pipeline_clk),
    .a0       (weight_re),
    .b0       (reference_im),
    .a1       (weight_im),
    .b1       (reference_re),
    .subtract (1'b0),
    .sum      (product_im)
  );

  // Carry the half and clear flags alongside the products
  always_ff @(posedge pipeline_clk) begin
    low_delayed <= {low_delayed[0], low_half};
    cleared_delayed <= {cleared_delayed[0], cleared};
  end

  // Scale to the accumulator: high half << 8, low half >>> 8
  always_comb begin
    if (cleared_delayed[1]) begin
      term_re = '0;
      term_im = '0;
    end else if (low_delayed[1]) begin
      term_re = 40'(product_re >>> 8);
      term_im = 40'(product_im >>> 8);
    end else begin
      term_re = {product_re[31:0], 8'd0};
      term_im = {product_im[31:0], 8'd0};
    end
  end

  assign base_re = first_term ? '0 : sum_re;
  assign base_im = first_term ? '0 : sum_im;

  // Wrapping 40-bit accumulator
  always_ff @(posedge sum_clk) begin
    sum_re <= base_re + term_re;
    sum_im <= base_im + term_im;
  end

endmodule
