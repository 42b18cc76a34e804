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

  // Mark the leading one. A Kogge-Stone prefix gives every bit the OR of the
  // bits above it in six levels. Every level is kept, because ABC's area
  // recovery otherwise folds the prefix back into a ripple chain about 25
  // gates deep wherever the path looks short of the module's deepest one.
  localparam int LEVELS = 6;

  (* keep *) logic [LEVELS:0][44:0] above;
  logic [45:1] leading;
  logic [5:0]  position;
  logic [5:0]  fraction;

  assign above[0] = in_sum[45:1];

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    for (genvar bit_index = 0; bit_index < 45; bit_index++) begin : g_bit
      if (bit_index + (1 << level) < 45) begin : g_merge
        assign above[level + 1][bit_index] = above[level][bit_index] | above[level][bit_index + (1 << level)];
      end else begin : g_pass
        assign above[level + 1][bit_index] = above[level][bit_index];
      end
    end
  end

  assign leading = {in_sum[45], in_sum[44:1] & ~above[LEVELS][44:1]};

  // Select the position and the six bits below the leading one
  function automatic logic [45:1] index_mask(int out_bit);
    for (int i = 1; i <= 45; i++) begin
      index_mask[i] = 1'(i >> out_bit);
    end
  endfunction

  for (genvar out_bit = 0; out_bit < 6; out_bit++) begin : g_select
    assign position[out_bit] = |(leading & index_mask(out_bit));
    assign fraction[out_bit] = |(leading & 45'({in_sum, 6'd0} >> (out_bit + 1)));
  end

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
      stage_fraction <= fraction;
    end
  end

  // Scale L2 = 64 i + LG[f] by 3083 / 4096, as 64 (3083 i) + 3083 LG[f]
  function automatic logic [64*18-1:0] scaled_fractions();
    for (int f = 0; f < 64; f++) begin
      scaled_fractions[18*f +: 18] = 18'(sfc_pkg::log2_fraction(6'(f))) * 18'd3083;
    end
  endfunction

  localparam logic [64*18-1:0] FRACTION_TABLE = scaled_fractions();

  logic [17:0] scaled_position;
  logic [17:0] scaled_fraction;
  logic [13:0] low_sum;
  logic [11:0] high_position;
  logic [5:0]  high_fraction;
  logic [1:0]  low_carry;

  // Look up both terms and add their low halves, keeping only the carry.
  // The carry can reach 2.
  assign scaled_position = 18'(stage_position) * 18'd3083;
  assign scaled_fraction = FRACTION_TABLE[18*stage_fraction +: 18];
  assign low_sum = {2'd0, scaled_position[5:0], 6'd0} + {2'd0, scaled_fraction[11:0]} + 14'd2048;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= 5'd0;
      out_nonzero <= 1'b0;
      high_position <= 12'd0;
      high_fraction <= 6'd0;
      low_carry <= 2'd0;
    end else begin
      out_valid <= stage_valid;
      out_tag <= stage_tag;
      out_nonzero <= stage_nonzero;
      high_position <= scaled_position[17:6];
      high_fraction <= scaled_fraction[17:12];
      low_carry <= low_sum[13:12];
    end
  end

  // Add the high halves on the way to the caller's registers. out_log is left
  // unregistered, so the split keeps the unit's latency at two cycles.
  assign out_log = high_position + {6'd0, high_fraction} + {10'd0, low_carry};

endmodule
