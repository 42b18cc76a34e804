// NLMS weight update

module canceller_update (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pipeline_enable,
  input  logic               write_enable,
  input  logic signed [32:0] product_re,
  input  logic signed [32:0] product_im,
  input  logic [4:0]         amount,
  input  logic               adapt,
  input  logic [63:0]        weight,
  output logic [63:0]        weight_new
);

  logic               pipeline_clk;
  logic               write_clk;
  logic signed [38:0] scaled_re;
  logic signed [38:0] scaled_im;
  logic signed [38:0] bias;
  logic signed [38:0] delta_re;
  logic signed [38:0] delta_im;
  logic signed [40:0] sum_re;
  logic signed [40:0] sum_im;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  function automatic logic [31:0] saturate32(input logic signed [40:0] value);
    if (value > 41'sd2147483647) begin
      saturate32 = 32'h7fff_ffff;
    end else if (value < -41'sd2147483648) begin
      saturate32 = 32'h8000_0000;
    end else begin
      saturate32 = value[31:0];
    end
  endfunction

  // Step by (v << 6 + 2^(amount-1)) >>> amount, amount = 6 - sh
  assign scaled_re = {product_re, 6'd0};
  assign scaled_im = {product_im, 6'd0};
  assign bias = (amount == 5'd0) ? 39'sd0 : (39'sd1 <<< (amount - 5'd1));

  always_ff @(posedge pipeline_clk) begin
    if (adapt) begin
      delta_re <= (scaled_re + bias) >>> amount;
      delta_im <= (scaled_im + bias) >>> amount;
    end else begin
      delta_re <= '0;
      delta_im <= '0;
    end
  end

  // Saturate the new weight
  assign sum_re = 41'(signed'(weight[63:32])) + 41'(delta_re);
  assign sum_im = 41'(signed'(weight[31:0])) + 41'(delta_im);

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_new <= '0;
    end else begin
      weight_new <= {saturate32(sum_re), saturate32(sum_im)};
    end
  end

endmodule
