// Canceller estimate accumulator

module canceller_estimate (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               pipeline_enable,
  input  logic               accumulate,
  input  logic               first_early,
  input  logic [33:0]        weight,
  input  logic [31:0]        reference,
  input  logic               low_half,
  input  logic               cleared,
  output logic signed [39:0] sum_re,
  output logic signed [39:0] sum_im
);

  logic               pipeline_clk;
  logic               imaginary_clk;
  logic               sum_clk;
  logic [33:0]        weight_held;
  logic [33:0]        weight_copy;
  logic [1:0]         low_delayed;
  logic               first_term;
  logic [33:0]        sum_part_re;
  logic [33:0]        carry_part_re;
  logic [33:0]        sum_part_im;
  logic [33:0]        carry_part_im;
  logic [33:0]        product_re;
  logic [33:0]        product_im;
  logic [39:0]        term_re;
  logic [39:0]        term_im;
  logic [39:0]        rounded_re;
  logic [39:0]        rounded_im;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Clock the imaginary pool and its weight copy from a gate of their own: synthesis then keeps these
  // registers apart from the real pool's, and each drives half the rows.
  clock_gate u_imaginary_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (imaginary_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Add ten-bit blocks on their own, each with the same carry in: bits 11k to 11k + 10 hold block k
  function automatic logic [54:0] add_blocks(input logic [49:0] x, input logic [49:0] y, input logic carry_in);
    for (int k = 0; k < 5; k++) begin
      add_blocks[11*k +: 11] = 11'(x[10*k +: 10]) + 11'(y[10*k +: 10]) + 11'(carry_in);
    end
  endfunction

  // Carry into each block: a block passes its carry in on where its sum with a carry in of one carries out
  function automatic logic [4:0] block_carries(input logic [54:0] zero, input logic [54:0] one, input logic carry_in);
    block_carries[0] = carry_in;
    for (int k = 1; k < 5; k++) begin
      block_carries[k] = zero[11*k - 1] | (one[11*k - 1] & block_carries[k - 1]);
    end
  endfunction

  // Pick each block's sum by its carry in
  function automatic logic [49:0] pick_blocks(input logic [54:0] zero, input logic [54:0] one, input logic [4:0] carries);
    for (int k = 0; k < 5; k++) begin
      pick_blocks[10*k +: 10] = carries[k] ? one[11*k +: 10] : zero[11*k +: 10];
    end
  endfunction

  // Hold the weight half, zero for cleared weights
  always_ff @(posedge pipeline_clk) begin
    weight_held <= cleared ? 34'd0 : weight;
    low_delayed <= {low_delayed[0], low_half};
    first_term <= first_early;
  end

  always_ff @(posedge imaginary_clk) begin
    weight_copy <= cleared ? 34'd0 : weight;
  end

  // Multiply in carry-save form: re = wr rr - wi ri, im = wr ri + wi rr
  product_pool #(
    .COUNT   (2),
    .A_WIDTH (17),
    .B_WIDTH (16),
    .WIDTH   (34),
    .NEGATE  (4'b0010)
  ) u_pool_re (
    .clk   (pipeline_clk),
    .a     (weight_held),
    .b     ({reference[15:0], reference[31:16]}),
    .sum   (sum_part_re),
    .carry (carry_part_re)
  );

  product_pool #(
    .COUNT   (2),
    .A_WIDTH (17),
    .B_WIDTH (16),
    .WIDTH   (34)
  ) u_pool_im (
    .clk   (imaginary_clk),
    .a     (weight_copy),
    .b     (reference),
    .sum   (sum_part_im),
    .carry (carry_part_im)
  );

  // Resolve the products and scale the high half << 8, the low half >>> 8
  // Keep the block sums as nets: mapping would otherwise fold the carry select back into one ripple chain.
  (* keep *) logic [54:0] product_zero_re;
  (* keep *) logic [54:0] product_one_re;
  (* keep *) logic [4:0]  product_block_re;
  (* keep *) logic [54:0] product_zero_im;
  (* keep *) logic [54:0] product_one_im;
  (* keep *) logic [4:0]  product_block_im;

  assign product_zero_re = add_blocks(50'(sum_part_re), 50'(carry_part_re), 1'b0);
  assign product_one_re = add_blocks(50'(sum_part_re), 50'(carry_part_re), 1'b1);
  assign product_block_re = block_carries(product_zero_re, product_one_re, 1'b0);
  assign product_zero_im = add_blocks(50'(sum_part_im), 50'(carry_part_im), 1'b0);
  assign product_one_im = add_blocks(50'(sum_part_im), 50'(carry_part_im), 1'b1);
  assign product_block_im = block_carries(product_zero_im, product_one_im, 1'b0);
  assign product_re = 34'(pick_blocks(product_zero_re, product_one_re, product_block_re));
  assign product_im = 34'(pick_blocks(product_zero_im, product_one_im, product_block_im));

  always_ff @(posedge pipeline_clk) begin
    if (low_delayed[1]) begin
      term_re <= {{14{product_re[33]}}, product_re[33:8]};
      term_im <= {{14{product_im[33]}}, product_im[33:8]};
    end else begin
      term_re <= {product_re[31:0], 8'd0};
      term_im <= {product_im[31:0], 8'd0};
    end
  end

  // Start from 2^15, the rounding constant of rnd(acc, 16), to keep an adder off the residual path.
  // The first term takes the constant in kept blocks of its own, so that the select acts at the end.
  (* keep *) logic [54:0] rounded_zero_re;
  (* keep *) logic [54:0] rounded_one_re;
  (* keep *) logic [4:0]  rounded_block_re;
  (* keep *) logic [54:0] rounded_zero_im;
  (* keep *) logic [54:0] rounded_one_im;
  (* keep *) logic [4:0]  rounded_block_im;

  assign rounded_zero_re = add_blocks({10'd0, term_re}, 50'd32768, 1'b0);
  assign rounded_one_re = add_blocks({10'd0, term_re}, 50'd32768, 1'b1);
  assign rounded_block_re = block_carries(rounded_zero_re, rounded_one_re, 1'b0);
  assign rounded_zero_im = add_blocks({10'd0, term_im}, 50'd32768, 1'b0);
  assign rounded_one_im = add_blocks({10'd0, term_im}, 50'd32768, 1'b1);
  assign rounded_block_im = block_carries(rounded_zero_im, rounded_one_im, 1'b0);
  assign rounded_re = 40'(pick_blocks(rounded_zero_re, rounded_one_re, rounded_block_re));
  assign rounded_im = 40'(pick_blocks(rounded_zero_im, rounded_one_im, rounded_block_im));

  // Accumulate in 40 wrapping bits, in carry-select blocks as above
  (* keep *) logic [54:0] sum_zero_re;
  (* keep *) logic [54:0] sum_one_re;
  (* keep *) logic [4:0]  sum_block_re;
  (* keep *) logic [54:0] sum_zero_im;
  (* keep *) logic [54:0] sum_one_im;
  (* keep *) logic [4:0]  sum_block_im;

  assign sum_zero_re = add_blocks({10'd0, sum_re}, {10'd0, term_re}, 1'b0);
  assign sum_one_re = add_blocks({10'd0, sum_re}, {10'd0, term_re}, 1'b1);
  assign sum_block_re = block_carries(sum_zero_re, sum_one_re, 1'b0);
  assign sum_zero_im = add_blocks({10'd0, sum_im}, {10'd0, term_im}, 1'b0);
  assign sum_one_im = add_blocks({10'd0, sum_im}, {10'd0, term_im}, 1'b1);
  assign sum_block_im = block_carries(sum_zero_im, sum_one_im, 1'b0);

  always_ff @(posedge sum_clk) begin
    if (first_term) begin
      sum_re <= rounded_re;
      sum_im <= rounded_im;
    end else begin
      sum_re <= 40'(pick_blocks(sum_zero_re, sum_one_re, sum_block_re));
      sum_im <= 40'(pick_blocks(sum_zero_im, sum_one_im, sum_block_im));
    end
  end

endmodule
