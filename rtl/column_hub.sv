// East column shared stage

module column_hub (
  input  logic        clk,
  input  logic        rst_n,

  // from the estimator and the configuration sender
  input  logic [3:0]  gain_valid,
  input  logic [3:0]  gain_sub,
  input  logic [15:0] gain_val,
  input  logic [3:0]  cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [3:0]  cfg_data,

  // shared buses up the column
  output logic [3:0]  bus_gain_valid,
  output logic [3:0]  bus_gain_sub,
  output logic [15:0] bus_gain_val,
  output logic [3:0]  bus_cfg_valid,
  output logic [3:0]  bus_cfg_addr,
  output logic [3:0]  bus_cfg_data,

  // estimator results from the band stages, [b] band b
  input  logic [3:0]  stage_est_valid,
  input  logic [15:0] stage_est_sub,
  input  logic [7:0]  stage_est_beat,
  input  logic [63:0] stage_est_data,

  // to the estimator
  output logic [3:0]  est_valid,
  output logic [15:0] est_sub,
  output logic [7:0]  est_beat,
  output logic [63:0] est_data
);

  // Valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_gain_valid <= '0;
      bus_cfg_valid <= '0;
      est_valid <= '0;
    end else begin
      bus_gain_valid <= gain_valid;
      bus_cfg_valid <= cfg_valid;
      est_valid <= stage_est_valid;
    end
  end

  // Data, qualified by the valids
  always_ff @(posedge clk) begin
    bus_gain_sub <= gain_sub;
    bus_gain_val <= gain_val;
    bus_cfg_addr <= cfg_addr;
    bus_cfg_data <= cfg_data;
    est_sub <= stage_est_sub;
    est_beat <= stage_est_beat;
    est_data <= stage_est_data;
  end

endmodule
