// West port registers and band D input holds

module input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // sample ports, [14b+13:14b] band b
  input  logic        in_valid,
  input  logic [55:0] in_re,
  input  logic [55:0] in_im,
  output logic        in_valid_q,

  // sample sequencer
  input  logic        take,
  input  logic        issue,
  input  logic        issue_frame,
  input  logic        issue_kept,
  input  logic        issue_port,
  input  logic        late_open,

  // band D hold release and its chains
  input  logic        bandd_run,
  input  logic [7:0]  bandd_scan_in,

  // partition west ports, band D's through the holds
  output logic [3:0]  band_rst_n,
  output logic [3:0]  smp_valid,
  output logic [3:0]  smp_frame,
  output logic [55:0] smp_re,
  output logic [55:0] smp_im,
  output logic [7:0]  bandd_scan_in_held,
  output logic        bandd_scan_en_held,
  output logic        bandd_test_mode_held
);

  logic [55:0] port_re;
  logic [55:0] port_im;
  logic [55:0] slot_re;
  logic [55:0] slot_im;
  logic [3:0]  slot_valid;
  logic [3:0]  slot_frame;
  logic [3:0]  partition_rst_n;
  logic        late_pass;
  logic [55:0] lane_re;
  logic [55:0] lane_im;

  // Port registers at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_re <= in_re;
    port_im <= in_im;
  end

  for (genvar b = 0; b < 4; b++) begin : g_lane
    logic        window_clk;
    logic [13:0] window_re;
    logic [13:0] window_im;

    // Hold the window's first sample
    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      window_re <= port_re[14*b +: 14];
      window_im <= port_im[14*b +: 14];
    end

    // Present it for one slot, or zero for an empty window; a sample taken in window cycle 20 comes from the port
    // register
    always_ff @(posedge clk) begin
      slot_re[14*b +: 14] <= issue_port ? port_re[14*b +: 14] : window_re & {14{issue_kept}};
      slot_im[14*b +: 14] <= issue_port ? port_im[14*b +: 14] : window_im & {14{issue_kept}};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[b] <= 1'b0;
        slot_frame[b] <= 1'b0;
        partition_rst_n[b] <= 1'b0;
      end else begin
        slot_valid[b] <= issue;
        slot_frame[b] <= issue_frame;
        partition_rst_n[b] <= 1'b1;
      end
    end
  end

  // A sample taken in window cycle 21 of a lengthened window, whose slot registers hold zero, reaches the
  // partition ports from the port register
  assign late_pass = late_open & in_valid_q;
  assign lane_re = slot_re | (port_re & {56{late_pass}});
  assign lane_im = slot_im | (port_im & {56{late_pass}});

  // Bands A to C
  assign band_rst_n[2:0] = partition_rst_n[2:0];
  assign smp_valid[2:0] = slot_valid[2:0];
  assign smp_frame[2:0] = slot_frame[2:0];
  assign smp_re[41:0] = lane_re[41:0];
  assign smp_im[41:0] = lane_im[41:0];

  // Band D: reset is the core reset and the sequencer's, both through the hold
  input_hold #(
    .WIDTH (41)
  ) u_hold_west (
    .release_hold (bandd_run),
    .data_in      ({partition_rst_n[3], slot_valid[3], slot_frame[3], lane_re[55:42], lane_im[55:42],
                    bandd_scan_in, scan_en, test_mode}),
    .data_out     ({band_rst_n[3], smp_valid[3], smp_frame[3], smp_re[55:42], smp_im[55:42],
                    bandd_scan_in_held, bandd_scan_en_held, bandd_test_mode_held})
  );

endmodule
