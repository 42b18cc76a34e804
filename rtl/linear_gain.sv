// Linear gain lin(G) in Q8.8

module linear_gain (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [3:0]         in_tag,
  input  logic signed [11:0] in_gain,
  output logic               out_valid,
  output logic [3:0]         out_tag,
  output logic [15:0]        out_linear
);

  // Form q = (G * 5443) >>> 13 as a shift-add tree
  logic signed [24:0] gain_wide;
  logic signed [24:0] product;

  assign gain_wide = 25'(in_gain);
  assign product = (gain_wide <<< 12)
                 + (gain_wide <<< 10)
                 + (gain_wide <<< 8)
                 + (gain_wide <<< 6)
                 + (gain_wide <<< 1)
                 + gain_wide;

  logic signed [9:0] octave_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= 4'd0;
      octave_q <= 10'sd0;
    end else begin
      out_valid <= in_valid;
      out_tag <= in_tag;
      octave_q <= product[22:13];
    end
  end

  // Round EXP[f] by 7 - i bits. The gain clamp keeps i at 7 or below, so
  // neither the left shift nor the saturation is needed.
  logic signed [3:0] octave;
  logic [3:0]        right_shift;
  logic [16:0]       mantissa;
  logic [16:0]       half;
  logic [16:0]       rounded;

  assign octave = octave_q[9:6];
  assign right_shift = 4'd7 - octave;
  assign mantissa = sfc_pkg::exp2_fraction(octave_q[5:0]);
  assign half = (right_shift == 4'd0) ? 17'd0 : (17'd1 << (right_shift - 4'd1));
  assign rounded = (mantissa + half) >> right_shift;
  assign out_linear = rounded[15:0];

endmodule
