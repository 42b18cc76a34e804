// Log unit reference

module log_unit_reference (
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

  // Compute log16(S) as the specification writes it
  function automatic logic [11:0] log16(input logic [45:0] sum);
    int          msb;
    logic [51:0] scaled;
    logic [5:0]  fraction;
    logic [31:0] log2_value;

    msb = 0;
    for (int i = 0; i < 46; i++) begin
      if (sum[i]) begin
        msb = i;
      end
    end
    scaled = {sum, 6'd0} >> msb;
    fraction = scaled[5:0];
    log2_value = 32'(64 * msb) + 32'(sfc_pkg::log2_fraction(fraction));
    return 12'((log2_value * 3083 + 2048) >> 12);
  endfunction

  // Delay by the unit's two cycles
  logic        stage_valid;
  logic [4:0]  stage_tag;
  logic        stage_nonzero;
  logic [11:0] stage_log;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_tag <= 5'd0;
      stage_nonzero <= 1'b0;
      stage_log <= 12'd0;
      out_valid <= 1'b0;
      out_tag <= 5'd0;
      out_nonzero <= 1'b0;
      out_log <= 12'd0;
    end else begin
      stage_valid <= in_valid;
      stage_tag <= in_tag;
      stage_nonzero <= |in_sum;
      stage_log <= log16(in_sum);
      out_valid <= stage_valid;
      out_tag <= stage_tag;
      out_nonzero <= stage_nonzero;
      out_log <= stage_log;
    end
  end

endmodule
