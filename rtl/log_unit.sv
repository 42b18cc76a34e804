// Power logarithm in 1/16 dB

module log_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [4:0]  in_tag,
  input  logic [45:0] in_sum,
  output logic        out_valid,
  output logic [4:0]  out_tag,
  output logic        out_nonzero,
  output logic [11:0] out_log
);

  // Find the leading one
  logic        seen_one;
  logic [5:0]  position;
  logic [5:0]  lead_zeros;
  logic [45:0] normalized;

  always_comb begin
    seen_one = 1'b0;
    position = 6'd0;
    for (int i = 45; i >= 1; i--) begin
      if (in_sum[i] & ~seen_one) begin
        position = position | 6'(i);
      end
      seen_one = seen_one | in_sum[i];
    end
  end

  // Take the six bits below it
  assign lead_zeros = 6'd45 - position;
  assign normalized = in_sum << lead_zeros;

  logic        stage_valid;
  logic [4:0]  stage_tag;
  logic        stage_nonzero;
  logic [5:0]  stage_position;
  logic [5:0]  stage_fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_tag <= 5'd0;
      stage_nonzero <= 1'b0;
      stage_position <= 6'd0;
      stage_fraction <= 6'd0;
    end else begin
      stage_valid <= in_valid;
      stage_tag <= in_tag;
      stage_nonzero <= |in_sum;
      stage_position <= position;
      stage_fraction <= normalized[44:39];
    end
  end

  // Scale L2 = 64 i + LG[f] by 3083 / 4096 with a shift-add tree
  logic [11:0] log2_value;
  logic [23:0] product;

  assign log2_value = {stage_position, sfc_pkg::log2_fraction(stage_fraction)};
  assign product = ({12'd0, log2_value} << 11)
                 + ({12'd0, log2_value} << 10)
                 + ({12'd0, log2_value} << 3)
                 + ({12'd0, log2_value} << 1)
                 + {12'd0, log2_value}
                 + 24'd2048;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= 5'd0;
      out_nonzero <= 1'b0;
      out_log <= 12'd0;
    end else begin
      out_valid <= stage_valid;
      out_tag <= stage_tag;
      out_nonzero <= stage_nonzero;
      out_log <= product[23:12];
    end
  end

endmodule
