// Band partition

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

  // The flow stitches the chains
  assign scan_out = '0;

  // Reset stage. The top's reset register drives rst_n, already synchronized to clk. Inside, the reset reaches about
  // 1,200 reset pins and the enables of the clock gates that open during reset, whose clock comes about 1.1 ns before
  // the registers'. This register takes the port alone, so that the top can use 60% of the period on it, and gives
  // the partition's logic its reset a cycle later on a path of a whole period. It asserts with rst_n and releases on
  // the first clock edge after it. It stays out of the scan chains: in shift, rst_n holds it at 1, and shifting it
  // would reset the partition.
  logic local_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_rst_n <= 1'b0;
    end else begin
      local_rst_n <= 1'b1;
    end
  end

  // Input flops
  logic        smp_valid_q;
  logic        smp_frame_q;
  logic [13:0] smp_re_q;
  logic [13:0] smp_im_q;
  logic        gain_valid_q;
  logic [3:0]  gain_sub_q;
  logic [15:0] gain_val_q;
  logic        cfg_valid_q;
  logic [3:0]  cfg_addr_q;
  logic [15:0] cfg_data_q;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      smp_valid_q <= 1'b0;
      smp_frame_q <= 1'b0;
      gain_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_frame_q <= smp_frame;
      gain_valid_q <= gain_valid;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    smp_re_q <= smp_re;
    smp_im_q <= smp_im;
    gain_sub_q <= gain_sub;
    gain_val_q <= gain_val;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // Sequencer
  logic       clear_active;
  logic [7:0] clear_addr;
  logic       tick;
  logic [7:0] band_cycle;
  logic [2:0] slot;
  logic [4:0] slot_cycle;
  logic [2:0] band_frame;
  logic [1:0] frame_count;
  logic       canc_start;

  band_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .frame_flag   (smp_frame_q),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .sts_ready    (sts_ready),
    .tick         (tick),
    .band_cycle   (band_cycle),
    .slot         (slot),
    .slot_cycle   (slot_cycle),
    .band_frame   (band_frame),
    .frame_count  (frame_count),
    .canc_start   (canc_start)
  );

  // Analysis and transform
  logic               analysis_read_valid;
  logic [5:0]         analysis_read_addr;
  logic [31:0]        port_a_data;
  logic [31:0]        port_b_data;
  logic               gain_output_load;
  logic               twiddle_load;
  logic               twiddle_keep;
  logic signed [17:0] twiddle_re;
  logic signed [17:0] twiddle_im;
  logic signed [15:0] twiddle_coef_re;
  logic signed [15:0] twiddle_coef_im;
  logic signed [33:0] product_re;
  logic signed [33:0] product_im;
  logic               forward_twiddle_valid;
  logic [1:0]         forward_twiddle_kind;
  logic [1:0]         forward_twiddle_k1;
  logic [1:0]         forward_twiddle_n2;
  logic               forward_twiddle_first;
  logic               forward_emit_valid;
  logic [3:0]         forward_emit_index;
  logic               forward_parity;
  logic               u_load;
  logic               u_last;
  logic [1:0]         u_n1_ahead;
  logic signed [15:0] u_re;
  logic signed [15:0] u_im;
  logic               u_round_re;
  logic               u_round_im;
  logic               transform_valid;
  logic               transform_write;
  logic [7:0]         transform_addr;
  logic [31:0]        transform_wdata;

  analysis_fb u_analysis (
    .clk                   (clk),
    .rst_n                 (local_rst_n),
    .scan_en               (scan_en),
    .tick                  (tick),
    .band_cycle            (band_cycle),
    .band_frame            (band_frame),
    .read_valid            (analysis_read_valid),
    .read_addr             (analysis_read_addr),
    .read_data             (port_a_data),
    .gain_output_load      (gain_output_load),
    .twiddle_load          (twiddle_load),
    .twiddle_keep          (twiddle_keep),
    .twiddle_re            (twiddle_re),
    .twiddle_im            (twiddle_im),
    .twiddle_coef_re       (twiddle_coef_re),
    .twiddle_coef_im       (twiddle_coef_im),
    .product_re            (product_re),
    .product_im            (product_im),
    .forward_twiddle_valid (forward_twiddle_valid),
    .forward_twiddle_kind  (forward_twiddle_kind),
    .forward_twiddle_k1    (forward_twiddle_k1),
    .forward_twiddle_n2    (forward_twiddle_n2),
    .forward_twiddle_first (forward_twiddle_first),
    .forward_emit_valid    (forward_emit_valid),
    .forward_emit_index    (forward_emit_index),
    .forward_parity        (forward_parity),
    .u_load                (u_load),
    .u_last                (u_last),
    .u_n1_ahead            (u_n1_ahead),
    .u_re                  (u_re),
    .u_im                  (u_im),
    .u_round_re            (u_round_re),
    .u_round_im            (u_round_im)
  );

  fft16 u_transform (
    .clk                   (clk),
    .rst_n                 (local_rst_n),
    .scan_en               (scan_en),
    .tick                  (tick),
    .band_cycle            (band_cycle),
    .band_frame            (band_frame),
    .forward_twiddle_valid (forward_twiddle_valid),
    .forward_twiddle_kind  (forward_twiddle_kind),
    .forward_twiddle_k1    (forward_twiddle_k1),
    .forward_twiddle_n2    (forward_twiddle_n2),
    .forward_twiddle_first (forward_twiddle_first),
    .forward_emit_valid    (forward_emit_valid),
    .forward_emit_index    (forward_emit_index),
    .forward_parity        (forward_parity),
    .u_load                (u_load),
    .u_last                (u_last),
    .u_n1_ahead            (u_n1_ahead),
    .u_re                  (u_re),
    .u_im                  (u_im),
    .u_round_re            (u_round_re),
    .u_round_im            (u_round_im),
    .gain_output_load      (gain_output_load),
    .twiddle_load          (twiddle_load),
    .twiddle_keep          (twiddle_keep),
    .twiddle_re            (twiddle_re),
    .twiddle_im            (twiddle_im),
    .twiddle_coef_re       (twiddle_coef_re),
    .twiddle_coef_im       (twiddle_coef_im),
    .product_re            (product_re),
    .product_im            (product_im),
    .port_valid            (transform_valid),
    .port_write            (transform_write),
    .port_addr             (transform_addr),
    .port_wdata            (transform_wdata)
  );

  // Synthesis
  logic       synthesis_read_valid;
  logic [7:0] synthesis_read_addr;

  synthesis_fb u_synthesis (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .scan_en    (scan_en),
    .slot       (slot),
    .slot_cycle (slot_cycle),
    .band_frame (band_frame),
    .frame_count (frame_count),
    .read_valid (synthesis_read_valid),
    .read_addr  (synthesis_read_addr),
    .read_data  (port_b_data),
    .bo_valid   (bo_valid),
    .bo_re      (bo_re),
    .bo_im      (bo_im)
  );

  // Filter-state memory and the canceller's spectrum and gain output traffic
  logic               spec_valid;
  logic [3:0]         spec_sub;
  logic signed [15:0] spec_re;
  logic signed [15:0] spec_im;
  logic               y_valid;
  logic [3:0]         y_sub;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic               states_a_en;
  logic               states_a_we;
  logic [7:0]         states_a_addr;
  logic [31:0]        states_a_wdata;
  logic [31:0]        states_a_rdata;
  logic               states_b_en;
  logic               states_b_we;
  logic [7:0]         states_b_addr;
  logic [31:0]        states_b_wdata;
  logic [31:0]        states_b_rdata;

  state_memory_ctrl u_state_ports (
    .clk                  (clk),
    .rst_n                (local_rst_n),
    .scan_en              (scan_en),
    .tick                 (tick),
    .band_cycle           (band_cycle),
    .slot                 (slot),
    .band_frame           (band_frame),
    .frame_count          (frame_count),
    .clear_active         (clear_active),
    .clear_addr           (clear_addr),
    .sample_valid         (smp_valid_q),
    .sample_re            (smp_re_q),
    .sample_im            (smp_im_q),
    .analysis_read_valid  (analysis_read_valid),
    .analysis_read_addr   (analysis_read_addr),
    .transform_valid      (transform_valid),
    .transform_write      (transform_write),
    .transform_addr       (transform_addr),
    .transform_wdata      (transform_wdata),
    .synthesis_read_valid (synthesis_read_valid),
    .synthesis_read_addr  (synthesis_read_addr),
    .port_a_data          (port_a_data),
    .port_b_data          (port_b_data),
    .spec_valid           (spec_valid),
    .spec_sub             (spec_sub),
    .spec_re              (spec_re),
    .spec_im              (spec_im),
    .y_valid              (y_valid),
    .y_sub                (y_sub),
    .y_re                 (y_re),
    .y_im                 (y_im),
    .mem_a_en             (states_a_en),
    .mem_a_we             (states_a_we),
    .mem_a_addr           (states_a_addr),
    .mem_a_wdata          (states_a_wdata),
    .mem_a_rdata          (states_a_rdata),
    .mem_b_en             (states_b_en),
    .mem_b_we             (states_b_we),
    .mem_b_addr           (states_b_addr),
    .mem_b_wdata          (states_b_wdata),
    .mem_b_rdata          (states_b_rdata)
  );

  sram_2p_256x32 u_states (
    .clk     (clk),
    .a_en    (states_a_en),
    .a_we    (states_a_we),
    .a_addr  (states_a_addr),
    .a_wdata (states_a_wdata),
    .a_rdata (states_a_rdata),
    .b_en    (states_b_en),
    .b_we    (states_b_we),
    .b_addr  (states_b_addr),
    .b_wdata (states_b_wdata),
    .b_rdata (states_b_rdata)
  );

  // Canceller with its history and weight memories
  logic        hist_en;
  logic        hist_we;
  logic [7:0]  hist_addr;
  logic [31:0] hist_wdata;
  logic [31:0] hist_rdata;
  logic        wgt_en;
  logic        wgt_we;
  logic [7:0]  wgt_addr;
  logic [63:0] wgt_wdata;
  logic [63:0] wgt_rdata;

  canceller #(.TAPS(TAPS)) u_canceller (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .canc_start   (canc_start),
    .spec_valid   (spec_valid),
    .spec_sub     (spec_sub),
    .spec_re      (spec_re),
    .spec_im      (spec_im),
    .y_valid      (y_valid),
    .y_sub        (y_sub),
    .y_re         (y_re),
    .y_im         (y_im),
    .gain_valid   (gain_valid_q),
    .gain_sub     (gain_sub_q),
    .gain_val     (gain_val_q),
    .cfg_valid    (cfg_valid_q),
    .cfg_addr     (cfg_addr_q),
    .cfg_data     (cfg_data_q),
    .est_valid    (est_valid),
    .est_sub      (est_sub),
    .est_beat     (est_beat),
    .est_data     (est_data),
    .hist_en      (hist_en),
    .hist_we      (hist_we),
    .hist_addr    (hist_addr),
    .hist_wdata   (hist_wdata),
    .hist_rdata   (hist_rdata),
    .wgt_en       (wgt_en),
    .wgt_we       (wgt_we),
    .wgt_addr     (wgt_addr),
    .wgt_wdata    (wgt_wdata),
    .wgt_rdata    (wgt_rdata)
  );

  sram_1p_256x32 u_history (
    .clk   (clk),
    .en    (hist_en),
    .we    (hist_we),
    .addr  (hist_addr),
    .wdata (hist_wdata),
    .rdata (hist_rdata)
  );

  sram_1p_256x64 u_weights (
    .clk   (clk),
    .en    (wgt_en),
    .we    (wgt_we),
    .addr  (wgt_addr),
    .wdata (wgt_wdata),
    .rdata (wgt_rdata)
  );

endmodule
