// East column stage at one band's height

module column_stage (
  input  logic        clk,
  input  logic        rst_n,

  // shared gain and configuration buses, first stage
  input  logic        gain_valid,
  input  logic [3:0]  gain_sub,
  input  logic [15:0] gain_val,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [3:0]  cfg_data,

  // to the band's east ports
  output logic        band_gain_valid,
  output logic [3:0]  band_gain_sub,
  output logic [15:0] band_gain_val,
  output logic        band_cfg_valid,
  output logic [3:0]  band_cfg_addr,
  output logic [3:0]  band_cfg_data,

  // from the band's east ports
  input  logic        band_est_valid,
  input  logic [3:0]  band_est_sub,
  input  logic [1:0]  band_est_beat,
  input  logic [15:0] band_est_data,
  input  logic        band_sts_ready,

  // towards the estimator and the register file
  output logic        est_valid,
  output logic [3:0]  est_sub,
  output logic [1:0]  est_beat,
  output logic [15:0] est_data,
  output logic        sts_ready
);

  // Valids and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_gain_valid <= 1'b0;
      band_cfg_valid <= 1'b0;
      est_valid <= 1'b0;
      sts_ready <= 1'b0;
    end else begin
      band_gain_valid <= gain_valid;
      band_cfg_valid <= cfg_valid;
      est_valid <= band_est_valid;
      sts_ready <= band_sts_ready;
    end
  end

  // Data, qualified by the valids
  always_ff @(posedge clk) begin
    band_gain_sub <= gain_sub;
    band_gain_val <= gain_val;
    band_cfg_addr <= cfg_addr;
    band_cfg_data <= cfg_data;
    est_sub <= band_est_sub;
    est_beat <= band_est_beat;
    est_data <= band_est_data;
  end

endmodule
