// Retezat-SFC top

module retezat_sfc (
  input  logic        clk,
  input  logic        rst_n,

  // west sample ports
  input  logic        in_valid,
  input  logic [13:0] in_a_re,
  input  logic [13:0] in_a_im,
  input  logic [13:0] in_b_re,
  input  logic [13:0] in_b_im,
  input  logic [13:0] in_c_re,
  input  logic [13:0] in_c_im,
  input  logic [13:0] in_d_re,
  input  logic [13:0] in_d_im,

  // east sample ports
  output logic        out_valid,
  output logic [15:0] out_a_re,
  output logic [15:0] out_a_im,
  output logic [15:0] out_b_re,
  output logic [15:0] out_b_im,
  output logic [15:0] out_c_re,
  output logic [15:0] out_c_im,
  output logic [15:0] out_d_re,
  output logic [15:0] out_d_im,

  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // band D supply
  input  logic        pwr_d_good,
  output logic        pwr_d_en,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Core reset
  logic core_rst_n;

  // Sample path
  logic        in_valid_q;
  logic        take;
  logic        issue;
  logic        issue_frame;
  logic        issue_kept;
  logic        issue_port;
  logic        late_open;
  logic        grid_locked;
  logic        grid_running;
  logic [7:0]  band_cycle;
  logic        out_slot;
  logic [3:0]  band_rst_n;
  logic [3:0]  smp_valid;
  logic [3:0]  smp_frame;
  logic [55:0] smp_re;
  logic [55:0] smp_im;
  logic [63:0] out_re;
  logic [63:0] out_im;

  // Partition outputs, band D's behind its clamps
  logic [3:0]  bo_valid;
  logic [63:0] bo_re;
  logic [63:0] bo_im;
  logic [3:0]  band_est_valid;
  logic [15:0] band_est_sub;
  logic [7:0]  band_est_beat;
  logic [63:0] band_est_data;
  logic [3:0]  band_sts_ready;
  logic [7:0]  scan_chain_ab;
  logic [7:0]  scan_chain_bc;

  // Band D raw outputs and held inputs
  logic        bandd_bo_valid;
  logic [15:0] bandd_bo_re;
  logic [15:0] bandd_bo_im;
  logic        bandd_est_valid;
  logic [3:0]  bandd_est_sub;
  logic [1:0]  bandd_est_beat;
  logic [15:0] bandd_est_data;
  logic        bandd_sts_ready;
  logic [7:0]  bandd_scan_out;
  logic [7:0]  bandd_scan_in_held;
  logic        bandd_scan_en_held;
  logic        bandd_test_mode_held;
  logic        bandd_gain_valid_held;
  logic [3:0]  bandd_gain_sub_held;
  logic [15:0] bandd_gain_val_held;
  logic        bandd_cfg_valid_held;
  logic [3:0]  bandd_cfg_addr_held;
  logic [15:0] bandd_cfg_data_held;
  logic        bandd_clk;

  // Band D sequencer
  logic        bandd_clock_en;
  logic        bandd_run;
  logic        bandd_clamp_release;
  logic        bandd_reset_release;
  logic [2:0]  bandd_state;
  logic        bandd_lost;
  logic        pwr_d_good_sync;

  // East column
  logic [3:0]  est_gain_valid;
  logic [3:0]  est_gain_sub;
  logic [15:0] est_gain_val;
  logic [3:0]  cfg_valid;
  logic [3:0]  cfg_addr;
  logic [3:0]  cfg_data;
  logic [3:0]  bus_gain_valid;
  logic [3:0]  bus_gain_sub;
  logic [15:0] bus_gain_val;
  logic [3:0]  bus_cfg_valid;
  logic [3:0]  bus_cfg_addr;
  logic [3:0]  bus_cfg_data;
  logic [3:0]  band_gain_valid;
  logic [15:0] band_gain_sub;
  logic [63:0] band_gain_val;
  logic [3:0]  band_cfg_valid;
  logic [15:0] band_cfg_addr;
  logic [15:0] band_cfg_data;
  logic [3:0]  stage_est_valid;
  logic [15:0] stage_est_sub;
  logic [7:0]  stage_est_beat;
  logic [63:0] stage_est_data;
  logic [3:0]  est_valid;
  logic [15:0] est_sub;
  logic [7:0]  est_beat;
  logic [63:0] est_data;
  logic [3:0]  band_ready;

  // Register port and file
  logic         core_req;
  logic         held_we;
  logic [7:0]   held_addr;
  logic [31:0]  held_wdata;
  logic         core_ack;
  logic [31:0]  core_rdata;
  logic [3:0]   mute;
  logic [3:0]   leak;
  logic [9:0]   margin;
  logic [11:0]  start_gain;
  logic [7:0]   step;
  logic [11:0]  out_floor;
  logic [11:0]  res_floor;
  logic [7:0]   valid_frames;
  logic [127:0] carrier_map;
  logic [191:0] req_gain;
  logic [39:0]  band_cfg;
  logic [15:0]  setting_changed;
  logic [3:0]   weight_clear;
  logic         power_up;
  logic         power_down;
  logic         smp_clear;
  logic [15:0]  smp_empty;
  logic [15:0]  smp_dropped;
  logic [15:0]  smp_relocks;
  logic [3:0]   band_event;
  logic         clear_band_d;
  logic         init_done;
  logic [191:0] applied_gain;
  logic [255:0] applied_lin;
  logic [207:0] isolation;
  logic [15:0]  valid;
  logic [127:0] valid_count;
  logic         rd_req;
  logic [6:0]   rd_addr;
  logic         rd_ack;
  logic [31:0]  rd_data;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  // West column
  input_stage u_input (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .in_valid             (in_valid),
    .in_re                ({in_d_re, in_c_re, in_b_re, in_a_re}),
    .in_im                ({in_d_im, in_c_im, in_b_im, in_a_im}),
    .in_valid_q           (in_valid_q),
    .take                 (take),
    .issue                (issue),
    .issue_frame          (issue_frame),
    .issue_kept           (issue_kept),
    .issue_port           (issue_port),
    .late_open            (late_open),
    .bandd_run            (bandd_run),
    .bandd_scan_in        (scan_in[15:8]),
    .band_rst_n           (band_rst_n),
    .smp_valid            (smp_valid),
    .smp_frame            (smp_frame),
    .smp_re               (smp_re),
    .smp_im               (smp_im),
    .bandd_scan_in_held   (bandd_scan_in_held),
    .bandd_scan_en_held   (bandd_scan_en_held),
    .bandd_test_mode_held (bandd_test_mode_held)
  );

  sample_sequencer u_sample_sequencer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid_q   (in_valid_q),
    .take         (take),
    .issue        (issue),
    .issue_frame  (issue_frame),
    .issue_kept   (issue_kept),
    .issue_port   (issue_port),
    .late_open    (late_open),
    .grid_locked  (grid_locked),
    .grid_running (grid_running),
    .band_cycle   (band_cycle),
    .out_slot     (out_slot),
    .smp_clear    (smp_clear),
    .smp_empty    (smp_empty),
    .smp_dropped  (smp_dropped),
    .smp_relocks  (smp_relocks)
  );

  // Partitions
  sfc_band u_band_a (
    .clk        (clk),
    .rst_n      (band_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_chain_ab),
    .smp_valid  (smp_valid[0]),
    .smp_frame  (smp_frame[0]),
    .smp_re     (smp_re[13:0]),
    .smp_im     (smp_im[13:0]),
    .bo_valid   (bo_valid[0]),
    .bo_re      (bo_re[15:0]),
    .bo_im      (bo_im[15:0]),
    .est_valid  (band_est_valid[0]),
    .est_sub    (band_est_sub[3:0]),
    .est_beat   (band_est_beat[1:0]),
    .est_data   (band_est_data[15:0]),
    .gain_valid (band_gain_valid[0]),
    .gain_sub   (band_gain_sub[3:0]),
    .gain_val   (band_gain_val[15:0]),
    .cfg_valid  (band_cfg_valid[0]),
    .cfg_addr   (band_cfg_addr[3:0]),
    .cfg_data   ({12'd0, band_cfg_data[3:0]}),
    .sts_ready  (band_sts_ready[0])
  );

  sfc_band u_band_b (
    .clk        (clk),
    .rst_n      (band_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain_ab),
    .scan_out   (scan_chain_bc),
    .smp_valid  (smp_valid[1]),
    .smp_frame  (smp_frame[1]),
    .smp_re     (smp_re[27:14]),
    .smp_im     (smp_im[27:14]),
    .bo_valid   (bo_valid[1]),
    .bo_re      (bo_re[31:16]),
    .bo_im      (bo_im[31:16]),
    .est_valid  (band_est_valid[1]),
    .est_sub    (band_est_sub[7:4]),
    .est_beat   (band_est_beat[3:2]),
    .est_data   (band_est_data[31:16]),
    .gain_valid (band_gain_valid[1]),
    .gain_sub   (band_gain_sub[7:4]),
    .gain_val   (band_gain_val[31:16]),
    .cfg_valid  (band_cfg_valid[1]),
    .cfg_addr   (band_cfg_addr[7:4]),
    .cfg_data   ({12'd0, band_cfg_data[7:4]}),
    .sts_ready  (band_sts_ready[1])
  );

  sfc_band u_band_c (
    .clk        (clk),
    .rst_n      (band_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain_bc),
    .scan_out   (scan_out[7:0]),
    .smp_valid  (smp_valid[2]),
    .smp_frame  (smp_frame[2]),
    .smp_re     (smp_re[41:28]),
    .smp_im     (smp_im[41:28]),
    .bo_valid   (bo_valid[2]),
    .bo_re      (bo_re[47:32]),
    .bo_im      (bo_im[47:32]),
    .est_valid  (band_est_valid[2]),
    .est_sub    (band_est_sub[11:8]),
    .est_beat   (band_est_beat[5:4]),
    .est_data   (band_est_data[47:32]),
    .gain_valid (band_gain_valid[2]),
    .gain_sub   (band_gain_sub[11:8]),
    .gain_val   (band_gain_val[47:32]),
    .cfg_valid  (band_cfg_valid[2]),
    .cfg_addr   (band_cfg_addr[11:8]),
    .cfg_data   ({12'd0, band_cfg_data[11:8]}),
    .sts_ready  (band_sts_ready[2])
  );

  // Band D clock; its test enable also needs the band powered
  clock_gate u_bandd_clock_gate (
    .clk         (clk),
    .enable      (bandd_clock_en),
    .test_enable (scan_en & bandd_clock_en),
    .gated_clk   (bandd_clk)
  );

  sfc_band u_band_d (
    .clk        (bandd_clk),
    .rst_n      (band_rst_n[3]),
    .scan_en    (bandd_scan_en_held),
    .test_mode  (bandd_test_mode_held),
    .scan_in    (bandd_scan_in_held),
    .scan_out   (bandd_scan_out),
    .smp_valid  (smp_valid[3]),
    .smp_frame  (smp_frame[3]),
    .smp_re     (smp_re[55:42]),
    .smp_im     (smp_im[55:42]),
    .bo_valid   (bandd_bo_valid),
    .bo_re      (bandd_bo_re),
    .bo_im      (bandd_bo_im),
    .est_valid  (bandd_est_valid),
    .est_sub    (bandd_est_sub),
    .est_beat   (bandd_est_beat),
    .est_data   (bandd_est_data),
    .gain_valid (bandd_gain_valid_held),
    .gain_sub   (bandd_gain_sub_held),
    .gain_val   (bandd_gain_val_held),
    .cfg_valid  (bandd_cfg_valid_held),
    .cfg_addr   (bandd_cfg_addr_held),
    .cfg_data   (bandd_cfg_data_held),
    .sts_ready  (bandd_sts_ready)
  );

  // Band D clamps
  iso_clamp #(
    .WIDTH (57)
  ) u_clamp_east (
    .enable   (bandd_clamp_release),
    .data_in  ({bandd_bo_valid, bandd_bo_re, bandd_bo_im, bandd_est_valid, bandd_est_sub, bandd_est_beat,
                bandd_est_data, bandd_sts_ready}),
    .data_out ({bo_valid[3], bo_re[63:48], bo_im[63:48], band_est_valid[3], band_est_sub[15:12], band_est_beat[7:6],
                band_est_data[63:48], band_sts_ready[3]})
  );

  iso_clamp #(
    .WIDTH (8)
  ) u_clamp_west (
    .enable   (bandd_clamp_release),
    .data_in  (bandd_scan_out),
    .data_out (scan_out[15:8])
  );

  // The flow stitches the top's own chains
  assign scan_out[19:16] = '0;

  // Band D east holds
  input_hold #(
    .WIDTH (42)
  ) u_hold_east (
    .release_hold (bandd_run),
    .data_in      ({band_gain_valid[3], band_gain_sub[15:12], band_gain_val[63:48], band_cfg_valid[3],
                    band_cfg_addr[15:12], 12'd0, band_cfg_data[15:12]}),
    .data_out     ({bandd_gain_valid_held, bandd_gain_sub_held, bandd_gain_val_held, bandd_cfg_valid_held,
                    bandd_cfg_addr_held, bandd_cfg_data_held})
  );

  // East column
  column_hub u_column_hub (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .gain_valid      (est_gain_valid),
    .gain_sub        (est_gain_sub),
    .gain_val        (est_gain_val),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .bus_gain_valid  (bus_gain_valid),
    .bus_gain_sub    (bus_gain_sub),
    .bus_gain_val    (bus_gain_val),
    .bus_cfg_valid   (bus_cfg_valid),
    .bus_cfg_addr    (bus_cfg_addr),
    .bus_cfg_data    (bus_cfg_data),
    .stage_est_valid (stage_est_valid),
    .stage_est_sub   (stage_est_sub),
    .stage_est_beat  (stage_est_beat),
    .stage_est_data  (stage_est_data),
    .est_valid       (est_valid),
    .est_sub         (est_sub),
    .est_beat        (est_beat),
    .est_data        (est_data)
  );

  for (genvar b = 0; b < 4; b++) begin : g_column
    column_stage u_column_stage (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .gain_valid      (bus_gain_valid[b]),
      .gain_sub        (bus_gain_sub),
      .gain_val        (bus_gain_val),
      .cfg_valid       (bus_cfg_valid[b]),
      .cfg_addr        (bus_cfg_addr),
      .cfg_data        (bus_cfg_data),
      .band_gain_valid (band_gain_valid[b]),
      .band_gain_sub   (band_gain_sub[4*b +: 4]),
      .band_gain_val   (band_gain_val[16*b +: 16]),
      .band_cfg_valid  (band_cfg_valid[b]),
      .band_cfg_addr   (band_cfg_addr[4*b +: 4]),
      .band_cfg_data   (band_cfg_data[4*b +: 4]),
      .band_est_valid  (band_est_valid[b]),
      .band_est_sub    (band_est_sub[4*b +: 4]),
      .band_est_beat   (band_est_beat[2*b +: 2]),
      .band_est_data   (band_est_data[16*b +: 16]),
      .band_sts_ready  (band_sts_ready[b]),
      .est_valid       (stage_est_valid[b]),
      .est_sub         (stage_est_sub[4*b +: 4]),
      .est_beat        (stage_est_beat[2*b +: 2]),
      .est_data        (stage_est_data[16*b +: 16]),
      .sts_ready       (band_ready[b])
    );
  end

  output_combiner u_output (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .out_slot  (out_slot),
    .mute      (mute),
    .bo_valid  (bo_valid),
    .bo_re     (bo_re),
    .bo_im     (bo_im),
    .out_valid (out_valid),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  assign out_a_re = out_re[15:0];
  assign out_b_re = out_re[31:16];
  assign out_c_re = out_re[47:32];
  assign out_d_re = out_re[63:48];
  assign out_a_im = out_im[15:0];
  assign out_b_im = out_im[31:16];
  assign out_c_im = out_im[47:32];
  assign out_d_im = out_im[63:48];

  // South strip
  isolation_estimator u_estimator (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .grid_running (grid_running),
    .band_cycle   (band_cycle),
    .est_valid    (est_valid),
    .est_sub      (est_sub),
    .est_beat     (est_beat),
    .est_data     (est_data),
    .gain_valid   (est_gain_valid),
    .gain_sub     (est_gain_sub),
    .gain_val     (est_gain_val),
    .leak         (leak),
    .margin       (margin),
    .start_gain   (start_gain),
    .step         (step),
    .out_floor    (out_floor),
    .res_floor    (res_floor),
    .valid_frames (valid_frames),
    .carrier_map  (carrier_map),
    .req_gain     (req_gain),
    .band_event   (band_event),
    .clear_band_d (clear_band_d),
    .init_done    (init_done),
    .applied_gain (applied_gain),
    .applied_lin  (applied_lin),
    .isolation    (isolation),
    .valid        (valid),
    .valid_count  (valid_count),
    .rd_req       (rd_req),
    .rd_addr      (rd_addr),
    .rd_ack       (rd_ack),
    .rd_data      (rd_data)
  );

  config_sender u_config_sender (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .band_cfg            (band_cfg),
    .setting_changed     (setting_changed),
    .weight_clear        (weight_clear),
    .bandd_run           (bandd_run),
    .bandd_reset_release (bandd_reset_release),
    .cfg_valid           (cfg_valid),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data)
  );

  reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .core_reset_n (rst_n),
    .core_req   (core_req),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  reg_file u_reg_file (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .core_req            (core_req),
    .held_we             (held_we),
    .held_addr           (held_addr),
    .held_wdata          (held_wdata),
    .core_ack            (core_ack),
    .core_rdata          (core_rdata),
    .band_ready          (band_ready),
    .grid_locked         (grid_locked),
    .bandd_state         (bandd_state),
    .bandd_lost          (bandd_lost),
    .pwr_d_en            (pwr_d_en),
    .pwr_d_good_sync     (pwr_d_good_sync),
    .bandd_reset_release (bandd_reset_release),
    .smp_empty           (smp_empty),
    .smp_dropped         (smp_dropped),
    .smp_relocks         (smp_relocks),
    .init_done           (init_done),
    .applied_gain        (applied_gain),
    .applied_lin         (applied_lin),
    .isolation           (isolation),
    .valid               (valid),
    .valid_count         (valid_count),
    .rd_req              (rd_req),
    .rd_addr             (rd_addr),
    .rd_ack              (rd_ack),
    .rd_data             (rd_data),
    .band_event          (band_event),
    .clear_band_d        (clear_band_d),
    .mute                (mute),
    .leak                (leak),
    .margin              (margin),
    .start_gain          (start_gain),
    .step                (step),
    .out_floor           (out_floor),
    .res_floor           (res_floor),
    .valid_frames        (valid_frames),
    .carrier_map         (carrier_map),
    .req_gain            (req_gain),
    .band_cfg            (band_cfg),
    .setting_changed     (setting_changed),
    .weight_clear        (weight_clear),
    .power_up            (power_up),
    .power_down          (power_down),
    .smp_clear           (smp_clear)
  );

  // Band D sequencer, reset through a third synchronizer stage beside it at band D. The stage is cleared by rst_n
  // directly and takes the core reset as data, so the 4 mm from the core synchronizer is a register path of a full
  // cycle rather than a recovery path.
  logic bandd_sequencer_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bandd_sequencer_rst_n <= 1'b0;
    end else begin
      bandd_sequencer_rst_n <= core_rst_n;
    end
  end

  bandd_sequencer u_bandd_sequencer (
    .clk           (clk),
    .rst_n         (bandd_sequencer_rst_n),
    .test_mode     (test_mode),
    .power_up      (power_up),
    .power_down    (power_down),
    .pwr_d_good    (pwr_d_good),
    .pwr_d_en      (pwr_d_en),
    .clock_en      (bandd_clock_en),
    .run           (bandd_run),
    .clamp_release (bandd_clamp_release),
    .reset_release (bandd_reset_release),
    .state         (bandd_state),
    .lost          (bandd_lost),
    .good_sync     (pwr_d_good_sync)
  );

endmodule
