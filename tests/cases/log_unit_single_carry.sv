// Log unit with a one-bit low carry, which drops a carry of 2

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

  // Mark the leading one. Every bit takes its own OR of the bits above it, so
  // that the fraction is selected in parallel rather than through a shifter
  // behind the encoder.
  logic [45:1] leading;
  logic [5:0]  position;
  logic [5:0]  fraction;

  always_comb begin
    for (int i = 1; i <= 45; i++) begin
      leading[i] = in_sum[i] & ~(|(in_sum >> (i + 1)));
    end
  end

  // Encode it and take the six bits below it
  always_comb begin
    position = 6'd0;
    fraction = 6'd0;
    for (int i = 1; i <= 45; i++) begin
      if (leading[i]) begin
        position = position | 6'(i);
        fraction = fraction | 6'({in_sum, 6'd0} >> i);
      end
    end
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
  logic [12:0] low_sum;
  logic [11:0] high_position;
  logic [5:0]  high_fraction;
  logic        low_carry;

  // Look up both terms and add their low halves, keeping only the carry
  assign scaled_position = 18'(stage_position) * 18'd3083;
  assign scaled_fraction = FRACTION_TABLE[18*stage_fraction +: 18];
  assign low_sum = {1'b0, scaled_position[5:0], 6'd0} + {1'b0, scaled_fraction[11:0]} + 13'd2048;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= 5'd0;
      out_nonzero <= 1'b0;
      high_position <= 12'd0;
      high_fraction <= 6'd0;
      low_carry <= 1'b0;
    end else begin
      out_valid <= stage_valid;
      out_tag <= stage_tag;
      out_nonzero <= stage_nonzero;
      high_position <= scaled_position[17:6];
      high_fraction <= scaled_fraction[17:12];
      low_carry <= low_sum[12];
    end
  end

  // Add the high halves on the way to the caller's registers. out_log is left
  // unregistered, so the split keeps the unit's latency at two cycles.
  assign out_log = high_position + {6'd0, high_fraction} + {11'd0, low_carry};

endmodule
