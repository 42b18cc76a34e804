// Band partition shell for the netlist runs

`timescale 1ns/1ps

module sfc_band #(
  parameter int TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic [13:0] smp_re,
  input  logic [13:0] smp_im,
  output logic        bo_valid,
  output logic [15:0] bo_re,
  output logic [15:0] bo_im,
  output logic        est_valid,
  output logic [3:0]  est_sub,
  output logic [1:0]  est_beat,
  output logic [15:0] est_data,
  input  logic        gain_valid,
  input  logic [3:0]  gain_sub,
  input  logic [15:0] gain_val,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  output logic        sts_ready
);

  // Delay every input but the clock by 0.1 ns. The kit's flop models switch in the clock edge's own time step,
  // so the partition's RTL flops would race the top's gate flops that drive them.
  localparam real SETTLE = 0.1;

  logic        rst_n_late;
  logic        scan_en_late;
  logic        test_mode_late;
  logic [7:0]  scan_in_late;
  logic        smp_valid_late;
  logic        smp_frame_late;
  logic [13:0] smp_re_late;
  logic [13:0] smp_im_late;
  logic        gain_valid_late;
  logic [3:0]  gain_sub_late;
  logic [15:0] gain_val_late;
  logic        cfg_valid_late;
  logic [3:0]  cfg_addr_late;
  logic [15:0] cfg_data_late;

  assign #SETTLE rst_n_late = rst_n;
  assign #SETTLE scan_en_late = scan_en;
  assign #SETTLE test_mode_late = test_mode;
  assign #SETTLE scan_in_late = scan_in;
  assign #SETTLE smp_valid_late = smp_valid;
  assign #SETTLE smp_frame_late = smp_frame;
  assign #SETTLE smp_re_late = smp_re;
  assign #SETTLE smp_im_late = smp_im;
  assign #SETTLE gain_valid_late = gain_valid;
  assign #SETTLE gain_sub_late = gain_sub;
  assign #SETTLE gain_val_late = gain_val;
  assign #SETTLE cfg_valid_late = cfg_valid;
  assign #SETTLE cfg_addr_late = cfg_addr;
  assign #SETTLE cfg_data_late = cfg_data;

  // Partition RTL, renamed by tests/fourstate/run_bandd.sh
  sfc_band_rtl #(
    .TAPS (TAPS)
  ) u_rtl (
    .clk        (clk),
    .rst_n      (rst_n_late),
    .scan_en    (scan_en_late),
    .test_mode  (test_mode_late),
    .scan_in    (scan_in_late),
    .scan_out   (scan_out),
    .smp_valid  (smp_valid_late),
    .smp_frame  (smp_frame_late),
    .smp_re     (smp_re_late),
    .smp_im     (smp_im_late),
    .bo_valid   (bo_valid),
    .bo_re      (bo_re),
    .bo_im      (bo_im),
    .est_valid  (est_valid),
    .est_sub    (est_sub),
    .est_beat   (est_beat),
    .est_data   (est_data),
    .gain_valid (gain_valid_late),
    .gain_sub   (gain_sub_late),
    .gain_val   (gain_val_late),
    .cfg_valid  (cfg_valid_late),
    .cfg_addr   (cfg_addr_late),
    .cfg_data   (cfg_data_late),
    .sts_ready  (sts_ready)
  );

endmodule
