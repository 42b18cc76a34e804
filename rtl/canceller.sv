// Subband canceller

module canceller #(
  parameter int TAPS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear_active,
  input  logic [7:0]         clear_addr,
  input  logic               canc_start,
  input  logic               spec_valid,
  input  logic [3:0]         spec_sub,
  input  logic signed [15:0] spec_re,
  input  logic signed [15:0] spec_im,
  output logic               y_valid,
  output logic [3:0]         y_sub,
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im,
  input  logic               gain_valid,
  input  logic [3:0]         gain_sub,
  input  logic [15:0]        gain_val,
  input  logic               cfg_valid,
  input  logic [3:0]         cfg_addr,
  input  logic [15:0]        cfg_data,
  output logic               est_valid,
  output logic [3:0]         est_sub,
  output logic [1:0]         est_beat,
  output logic [15:0]        est_data,
  output logic               hist_en,
  output logic               hist_we,
  output logic [7:0]         hist_addr,
  output logic [31:0]        hist_wdata,
  input  logic [31:0]        hist_rdata,
  output logic               wgt_en,
  output logic               wgt_we,
  output logic [7:0]         wgt_addr,
  output logic [63:0]        wgt_wdata,
  input  logic [63:0]        wgt_rdata
);

  // Name the slot cycles
  localparam logic [3:0] CYCLE_RESULT = 4'd1;
  localparam logic [3:0] CYCLE_POWER_FIRST = 4'd3;
  localparam logic [3:0] CYCLE_MERGE = 4'd4;
  localparam logic [3:0] CYCLE_WRITE = 4'd5;
  localparam logic [3:0] CYCLE_RESIDUAL = 4'd5;
  localparam logic [3:0] CYCLE_CANCEL_OPERAND = 4'd6;
  localparam logic [3:0] CYCLE_SNAPSHOT = 4'd7;
  localparam logic [3:0] CYCLE_OUTPUT = 4'd8;
  localparam logic [3:0] CYCLE_CANCEL_POWER = 4'd8;
  localparam logic [3:0] CYCLE_POWER_SCALE = 4'd8;

  // Add ten-bit blocks on their own, each with the same carry in: bits 11k to 11k + 10 hold block k
  function automatic logic [54:0] add_blocks(input logic [49:0] x, input logic [49:0] y, input logic carry_in);
    for (int k = 0; k < 5; k++) begin
      add_blocks[11*k +: 11] = 11'(x[10*k +: 10]) + 11'(y[10*k +: 10]) + 11'(carry_in);
    end
  endfunction

  // Carry into each block: a block passes its carry in on where its sum with a carry in of one carries out
  function automatic logic [4:0] block_carries(input logic [54:0] zero, input logic [54:0] one, input logic carry_in);
    block_carries[0] = carry_in;
    for (int k = 1; k < 5; k++) begin
      block_carries[k] = zero[11*k - 1] | (one[11*k - 1] & block_carries[k - 1]);
    end
  endfunction

  // Pick each block's sum by its carry in
  function automatic logic [49:0] pick_blocks(input logic [54:0] zero, input logic [54:0] one, input logic [4:0] carries);
    for (int k = 0; k < 5; k++) begin
      pick_blocks[10*k +: 10] = carries[k] ? one[11*k +: 10] : zero[11*k +: 10];
    end
  endfunction

  // Find the highest set bit: first the highest non-zero byte, then the bit within it
  function automatic logic [4:0] leading_one(input logic [23:0] value);
    logic [1:0] group;
    logic [7:0] bits;
    logic [2:0] position;
    if (value[23:16] != '0) begin
      group = 2'd2;
    end else if (value[15:8] != '0) begin
      group = 2'd1;
    end else begin
      group = 2'd0;
    end
    bits = value[8*group +: 8];
    position = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (bits[i]) begin
        position = 3'(i);
      end
    end
    leading_one = {group, position};
  endfunction

  logic [3:0]  slot_cycle;
  logic [3:0]  slot;
  logic        running;
  logic        active;
  logic [3:0]  next_cycle;
  logic [3:0]  next_slot;
  logic        next_running;
  logic        frame_started;
  logic        previous_valid;
  logic [3:0]  frame_index;
  logic [3:0]  reference_frame;
  logic        lag_one_valid;
  logic        lag_two_valid;

  // Count slots
  // Hold after slot 15 until canc_start: a relock can lengthen the frame, and the
  // last two subbands finish in slots 0 and 1 of the next one.
  assign active = running | canc_start;

  // Decode the slot cycle and the last slot one cycle ahead; phase[0] is also set while the counter waits
  logic [9:0] phase;
  logic       last_slot;

  always_comb begin
    next_cycle = 4'd0;
    next_slot = 4'd0;
    next_running = 1'b0;
    if (canc_start) begin
      next_cycle = 4'd1;
      next_running = 1'b1;
    end else if (running && !phase[9]) begin
      next_cycle = slot_cycle + 4'd1;
      next_slot = slot;
      next_running = 1'b1;
    end else if (running && !last_slot) begin
      next_slot = slot + 4'd1;
      next_running = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 4'd0;
      slot <= 4'd0;
      running <= 1'b0;
      phase <= 10'd1;
      last_slot <= 1'b0;
    end else begin
      slot_cycle <= next_cycle;
      slot <= next_slot;
      running <= next_running;
      phase <= 10'd1 << next_cycle;
      last_slot <= next_slot == 4'd15;
    end
  end

  // Count frames from the first canc_start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_started <= 1'b0;
      previous_valid <= 1'b0;
      frame_index <= 4'd0;
    end else if (canc_start) begin
      frame_started <= 1'b1;
      previous_valid <= frame_started;
      frame_index <= frame_index + {3'd0, frame_started};
    end
  end

  // Allow work on the previous frame's subbands from frame 1 on
  assign lag_one_valid = previous_valid | (slot != 4'd0);
  assign lag_two_valid = previous_valid | (slot > 4'd1);

  // Hold settings and gains
  logic [2:0]  step;
  logic        adapt;
  logic        bypass;
  logic [3:0]  delay;
  logic        weight_clear;
  logic [15:0] gain_applied;

  band_config #(
    .TAPS (TAPS)
  ) u_config (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .frame_start  (canc_start),
    .step         (step),
    .adapt        (adapt),
    .bypass       (bypass),
    .delay        (delay),
    .weight_clear (weight_clear)
  );

  gain_bank u_gains (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .gain_valid  (gain_valid),
    .gain_sub    (gain_sub),
    .gain_val    (gain_val),
    .frame_start (canc_start),
    .read_sub    (slot),
    .read_gain   (gain_applied)
  );

  // Take d at slot 14, since slot 15 reads the next frame's references
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_frame <= 4'd0;
    end else if (!frame_started) begin
      reference_frame <= 4'd0 - delay;
    end else if (active && slot == 4'd14 && slot_cycle == CYCLE_WRITE) begin
      reference_frame <= frame_index + 4'd1 - delay;
    end
  end

  // Mark cleared weights
  // Drop a flag at the subband's first read, not at its write-back: subbands 14 and
  // 15 of the previous frame are written back after a clear has been taken.
  logic [15:0] weight_cleared;

  for (genvar i = 0; i < 16; i++) begin : g_cleared
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        weight_cleared[i] <= 1'b1;
      end else if (weight_clear) begin
        weight_cleared[i] <= 1'b1;
      end else if (active && slot_cycle == 4'd1 && slot == 4'(i)) begin
        weight_cleared[i] <= 1'b0;
      end
    end
  end

  // Register memory requests one cycle ahead
  logic       weight_read_next;
  logic       weight_write_next;
  logic [7:0] weight_address_next;
  logic       history_read_next;
  logic       history_write_next;
  logic [7:0] history_address_next;
  logic [3:0] written_frame;
  logic       weight_enable_q;
  logic       weight_write_q;
  logic [7:0] weight_address_q;
  logic       history_enable_q;
  logic       history_write_q;
  logic [7:0] history_address_q;

  assign written_frame = (next_slot < 4'd2) ? frame_index - 4'd1 : frame_index;

  always_comb begin
    weight_read_next = next_running && next_cycle < 4'(TAPS);
    weight_write_next = next_running && next_cycle >= CYCLE_WRITE && next_cycle < CYCLE_WRITE + 4'(TAPS) && (previous_valid || next_slot > 4'd1);
    if (weight_write_next) begin
      weight_address_next = {next_cycle - CYCLE_WRITE, next_slot - 4'd2};
    end else begin
      weight_address_next = {next_cycle, next_slot};
    end
    history_read_next = weight_read_next;
    history_write_next = next_running && next_cycle == CYCLE_WRITE && (previous_valid || next_slot > 4'd1);
    if (history_write_next) begin
      history_address_next = {written_frame, next_slot - 4'd2};
    end else begin
      history_address_next = {reference_frame - next_cycle, next_slot + 4'd1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_enable_q <= 1'b0;
      weight_write_q <= 1'b0;
      weight_address_q <= 8'd0;
      history_enable_q <= 1'b0;
      history_write_q <= 1'b0;
      history_address_q <= 8'd0;
    end else begin
      weight_enable_q <= weight_read_next | weight_write_next;
      weight_write_q <= weight_write_next;
      weight_address_q <= weight_address_next;
      history_enable_q <= history_read_next | history_write_next;
      history_write_q <= history_write_next;
      history_address_q <= history_address_next;
    end
  end

  // Read slot 0's first tap in the canc_start cycle itself, from the idle address
  assign wgt_en = weight_enable_q | canc_start;
  assign wgt_we = weight_write_q;
  assign wgt_addr = weight_address_q;
  assign hist_en = history_enable_q | canc_start | clear_active;
  assign hist_we = history_write_q | clear_active;
  assign hist_addr = clear_active ? clear_addr : history_address_q;
  assign hist_wdata = {y_re, y_im};

  // Shift tap registers once per slot
  logic [63:0] weight_estimate [0:TAPS-1];
  logic [63:0] weight_update [0:TAPS-1];
  logic [31:0] reference_read [0:TAPS-1];
  logic [31:0] reference_estimate [0:TAPS-1];
  logic [31:0] reference_update [0:TAPS-1];
  logic        cleared_estimate;
  logic        cleared_wait;
  logic        cleared_update;
  logic        tap_clk [0:TAPS-1];

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic [63:0] weight_estimate_q;
    logic [63:0] weight_wait_q;
    logic [63:0] weight_update_q;
    logic [31:0] reference_read_q;
    logic [31:0] reference_estimate_q;
    logic [31:0] reference_update_q;

    clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (active && slot_cycle == 4'(t + 1) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (tap_clk[t])
    );

    always_ff @(posedge tap_clk[t]) begin
      weight_estimate_q <= wgt_rdata;
      weight_wait_q <= weight_estimate_q;
      weight_update_q <= weight_wait_q;
      reference_estimate_q <= reference_read_q;
      reference_update_q <= reference_estimate_q;
    end

    // Reset to zero for subband 0 of the first frame, which has no slot 15 before it
    always_ff @(posedge tap_clk[t] or negedge rst_n) begin
      if (!rst_n) begin
        reference_read_q <= '0;
      end else begin
        reference_read_q <= hist_rdata;
      end
    end

    assign reference_read[t] = reference_read_q;
    assign weight_estimate[t] = weight_estimate_q;
    assign weight_update[t] = weight_update_q;
    assign reference_estimate[t] = reference_estimate_q;
    assign reference_update[t] = reference_update_q;
  end

  always_ff @(posedge tap_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      cleared_estimate <= 1'b1;
      cleared_wait <= 1'b1;
      cleared_update <= 1'b1;
    end else begin
      cleared_estimate <= weight_cleared[slot];
      cleared_wait <= cleared_estimate;
      cleared_update <= cleared_wait;
    end
  end

  // Keep two spectrum values
  logic        spectrum_clk;
  logic [31:0] spectrum_new;
  logic [31:0] spectrum_old;

  clock_gate u_spectrum_gate (
    .clk         (clk),
    .enable      (spec_valid),
    .test_enable (scan_en),
    .gated_clk   (spectrum_clk)
  );

  always_ff @(posedge spectrum_clk) begin
    spectrum_new <= {spec_re, spec_im};
    spectrum_old <= spectrum_new;
  end

  // Select tap t's high half at slot cycle 2 + 2t, its low half one cycle later
  logic [TAPS-1:0]    estimate_select;
  logic [TAPS-1:0]    estimate_high;
  logic [TAPS-1:0]    estimate_low_half;
  logic               estimate_low;
  logic [TAPS-1:0]    estimate_select_next;
  logic [3:0]         estimate_step_next;
  logic [3:0]         estimate_step;
  logic [33:0]        estimate_weight;
  logic [31:0]        estimate_reference;
  logic               accumulate;
  logic signed [39:0] estimate_re;
  logic signed [39:0] estimate_im;

  assign estimate_step_next = (next_cycle >= 4'd2) ? next_cycle - 4'd2 : next_cycle + 4'd8;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      estimate_select_next[t] = estimate_step_next[3:1] == 3'(t);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_select <= '0;
      estimate_high <= '0;
      estimate_low_half <= '0;
      estimate_low <= 1'b0;
    end else begin
      estimate_select <= estimate_select_next;
      estimate_high <= estimate_select_next & {TAPS{~estimate_step_next[0]}};
      estimate_low_half <= estimate_select_next & {TAPS{estimate_step_next[0]}};
      estimate_low <= estimate_step_next[0];
    end
  end

  // Pick the half as {wi, wr}, the signed high half or the unsigned low one, 17 bits each
  always_comb begin
    estimate_weight = '0;
    estimate_reference = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (estimate_high[t]) begin
        estimate_weight = estimate_weight | {weight_estimate[t][31], weight_estimate[t][31:16], weight_estimate[t][63], weight_estimate[t][63:48]};
      end
      if (estimate_low_half[t]) begin
        estimate_weight = estimate_weight | {1'b0, weight_estimate[t][15:0], 1'b0, weight_estimate[t][47:32]};
      end
      if (estimate_select[t]) begin
        estimate_reference = estimate_reference | reference_estimate[t];
      end
    end
  end

  // Accumulate three cycles after the operands
  assign estimate_step = (slot_cycle >= CYCLE_RESIDUAL) ? slot_cycle - CYCLE_RESIDUAL : slot_cycle + 4'd10 - CYCLE_RESIDUAL;
  assign accumulate = active && estimate_step < 4'(2 * TAPS);

  canceller_estimate u_estimate (
    .clk             (clk),
    .scan_en         (scan_en),
    .pipeline_enable (active),
    .accumulate      (accumulate),
    .first_early     (phase[CYCLE_RESIDUAL - 4'd1]),
    .weight          (estimate_weight),
    .reference       (estimate_reference),
    .low_half        (estimate_low),
    .cleared         (cleared_estimate),
    .sum_re          (estimate_re),
    .sum_im          (estimate_im)
  );

  // Snapshot the subband's gain and settings
  // Subbands 14 and 15 finish in the next frame, so each subband carries its own.
  logic               snapshot_clk;
  logic [15:0]        gain_held;
  logic               bypass_held;
  logic [2:0]         step_held;
  logic               adapt_held;
  logic [23:0]        power_scaled;
  logic [4:0]         amount;
  logic               adapt_update;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (phase[CYCLE_SNAPSHOT]),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // Form 6 - sh = msb(P + 1024) - 10 + max(mu, 8) - 8
  always_ff @(posedge snapshot_clk) begin
    gain_held <= gain_applied;
    bypass_held <= bypass;
    step_held <= step;
    adapt_held <= adapt & ~bypass;
    amount <= leading_one(power_scaled) + {2'd0, step_held};
    adapt_update <= adapt_held;
  end

  // Round the estimate and form the residual
  logic               residual_clk;
  logic               estimate_fits_re;
  logic               estimate_fits_im;
  logic               estimate_wrapped_re;
  logic               estimate_wrapped_im;
  logic signed [15:0] cancel_next_re;
  logic signed [15:0] cancel_next_im;
  logic signed [15:0] spectrum_re;
  logic signed [15:0] spectrum_im;
  logic [16:0]        below_high_re;
  logic [16:0]        below_high_im;
  logic signed [15:0] error_high_re;
  logic signed [15:0] error_high_im;
  logic signed [15:0] error_low_re;
  logic signed [15:0] error_low_im;
  logic [16:0]        difference_re;
  logic [16:0]        difference_im;
  logic signed [15:0] error_next_re;
  logic signed [15:0] error_next_im;
  logic signed [15:0] cancel_re;
  logic signed [15:0] cancel_im;
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;

  clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (phase[CYCLE_RESIDUAL]),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  // Saturate rnd(acc, 16), and saturate high where acc + 2^15 wrapped past 2^39
  assign estimate_fits_re = estimate_re[39:31] == '0 || estimate_re[39:31] == '1;
  assign estimate_fits_im = estimate_im[39:31] == '0 || estimate_im[39:31] == '1;
  assign estimate_wrapped_re = estimate_re[39] && estimate_re[38:15] == '0;
  assign estimate_wrapped_im = estimate_im[39] && estimate_im[38:15] == '0;

  always_comb begin
    if (bypass_held) begin
      cancel_next_re = '0;
    end else if (estimate_fits_re && !estimate_wrapped_re) begin
      cancel_next_re = estimate_re[31:16];
    end else if (estimate_re[39] && !estimate_wrapped_re) begin
      cancel_next_re = -16'sh8000;
    end else begin
      cancel_next_re = 16'sh7fff;
    end
    if (bypass_held) begin
      cancel_next_im = '0;
    end else if (estimate_fits_im && !estimate_wrapped_im) begin
      cancel_next_im = estimate_im[31:16];
    end else if (estimate_im[39] && !estimate_wrapped_im) begin
      cancel_next_im = -16'sh8000;
    end else begin
      cancel_next_im = 16'sh7fff;
    end
  end

  // Form e for a saturated c beside the subtraction: sat16(x - 32767) and sat16(x + 32768)
  assign spectrum_re = spectrum_old[31:16];
  assign spectrum_im = spectrum_old[15:0];
  assign below_high_re = {spectrum_re[15], spectrum_re} - 17'd32767;
  assign below_high_im = {spectrum_im[15], spectrum_im} - 17'd32767;
  assign error_high_re = below_high_re[16] == below_high_re[15] ? below_high_re[15:0] : -16'sh8000;
  assign error_high_im = below_high_im[16] == below_high_im[15] ? below_high_im[15:0] : -16'sh8000;
  assign error_low_re = spectrum_re[15] ? {1'b0, spectrum_re[14:0]} : 16'sh7fff;
  assign error_low_im = spectrum_im[15] ? {1'b0, spectrum_im[14:0]} : 16'sh7fff;

  // Subtract the unsaturated c in carry-select blocks. Keep the block sums as nets: mapping would
  // otherwise fold the carry select back into one ripple chain.
  (* keep *) logic [54:0] difference_zero_re;
  (* keep *) logic [54:0] difference_one_re;
  (* keep *) logic [4:0]  difference_block_re;
  (* keep *) logic [54:0] difference_zero_im;
  (* keep *) logic [54:0] difference_one_im;
  (* keep *) logic [4:0]  difference_block_im;

  assign difference_zero_re = add_blocks({33'd0, spectrum_re[15], spectrum_re}, {33'd0, ~estimate_re[31], ~estimate_re[31:16]}, 1'b0);
  assign difference_one_re = add_blocks({33'd0, spectrum_re[15], spectrum_re}, {33'd0, ~estimate_re[31], ~estimate_re[31:16]}, 1'b1);
  assign difference_block_re = block_carries(difference_zero_re, difference_one_re, 1'b1);
  assign difference_zero_im = add_blocks({33'd0, spectrum_im[15], spectrum_im}, {33'd0, ~estimate_im[31], ~estimate_im[31:16]}, 1'b0);
  assign difference_one_im = add_blocks({33'd0, spectrum_im[15], spectrum_im}, {33'd0, ~estimate_im[31], ~estimate_im[31:16]}, 1'b1);
  assign difference_block_im = block_carries(difference_zero_im, difference_one_im, 1'b1);
  assign difference_re = 17'(pick_blocks(difference_zero_re, difference_one_re, difference_block_re));
  assign difference_im = 17'(pick_blocks(difference_zero_im, difference_one_im, difference_block_im));

  always_comb begin
    if (bypass_held) begin
      error_next_re = spectrum_re;
    end else if (!estimate_fits_re || estimate_wrapped_re) begin
      error_next_re = (estimate_re[39] && !estimate_wrapped_re) ? error_low_re : error_high_re;
    end else if (difference_re[16] == difference_re[15]) begin
      error_next_re = difference_re[15:0];
    end else begin
      error_next_re = {difference_re[16], {15{~difference_re[16]}}};
    end
    if (bypass_held) begin
      error_next_im = spectrum_im;
    end else if (!estimate_fits_im || estimate_wrapped_im) begin
      error_next_im = (estimate_im[39] && !estimate_wrapped_im) ? error_low_im : error_high_im;
    end else if (difference_im[16] == difference_im[15]) begin
      error_next_im = difference_im[15:0];
    end else begin
      error_next_im = {difference_im[16], {15{~difference_im[16]}}};
    end
  end

  always_ff @(posedge residual_clk) begin
    cancel_re <= cancel_next_re;
    cancel_im <= cancel_next_im;
    error_re <= error_next_re;
    error_im <= error_next_im;
  end

  // Multiply by the gain in carry-save form at slot cycle 6, with the rounding constant of rnd(g e, 8)
  logic        pool_clk;
  logic [32:0] gain_sum_re;
  logic [32:0] gain_carry_re;
  logic [32:0] gain_sum_im;
  logic [32:0] gain_carry_im;
  logic [32:0] gain_product_re;
  logic [32:0] gain_product_im;
  logic [15:0] output_next_re;
  logic [15:0] output_next_im;

  clock_gate u_pool_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (pool_clk)
  );

  product_pool #(
    .COUNT   (1),
    .A_WIDTH (16),
    .B_WIDTH (17),
    .WIDTH   (33),
    .OFFSET  (64'd128)
  ) u_gain_re (
    .clk   (pool_clk),
    .a     (error_re),
    .b     ({1'b0, gain_held}),
    .sum   (gain_sum_re),
    .carry (gain_carry_re)
  );

  product_pool #(
    .COUNT   (1),
    .A_WIDTH (16),
    .B_WIDTH (17),
    .WIDTH   (33),
    .OFFSET  (64'd128)
  ) u_gain_im (
    .clk   (pool_clk),
    .a     (error_im),
    .b     ({1'b0, gain_held}),
    .sum   (gain_sum_im),
    .carry (gain_carry_im)
  );

  // Resolve at slot cycle 7 in kept carry-select blocks, and saturate y = sat16((g e + 128) >>> 8) at 8
  (* keep *) logic [54:0] gain_zero_re;
  (* keep *) logic [54:0] gain_one_re;
  (* keep *) logic [4:0]  gain_block_re;
  (* keep *) logic [54:0] gain_zero_im;
  (* keep *) logic [54:0] gain_one_im;
  (* keep *) logic [4:0]  gain_block_im;

  assign gain_zero_re = add_blocks(50'(gain_sum_re), 50'(gain_carry_re), 1'b0);
  assign gain_one_re = add_blocks(50'(gain_sum_re), 50'(gain_carry_re), 1'b1);
  assign gain_block_re = block_carries(gain_zero_re, gain_one_re, 1'b0);
  assign gain_zero_im = add_blocks(50'(gain_sum_im), 50'(gain_carry_im), 1'b0);
  assign gain_one_im = add_blocks(50'(gain_sum_im), 50'(gain_carry_im), 1'b1);
  assign gain_block_im = block_carries(gain_zero_im, gain_one_im, 1'b0);

  always_ff @(posedge pool_clk) begin
    gain_product_re <= 33'(pick_blocks(gain_zero_re, gain_one_re, gain_block_re));
    gain_product_im <= 33'(pick_blocks(gain_zero_im, gain_one_im, gain_block_im));
  end

  always_comb begin
    if (gain_product_re[32:23] == '0 || gain_product_re[32:23] == '1) begin
      output_next_re = gain_product_re[23:8];
    end else begin
      output_next_re = {gain_product_re[32], {15{~gain_product_re[32]}}};
    end
    if (gain_product_im[32:23] == '0 || gain_product_im[32:23] == '1) begin
      output_next_im = gain_product_im[23:8];
    end else begin
      output_next_im = {gain_product_im[32], {15{~gain_product_im[32]}}};
    end
  end

  // Register the gain stage output
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (phase[CYCLE_OUTPUT] && lag_one_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_re <= '0;
      y_im <= '0;
    end else begin
      y_re <= output_next_re;
      y_im <= output_next_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_sub <= 4'd0;
    end else begin
      y_valid <= phase[CYCLE_OUTPUT] && lag_one_valid;
      if (phase[CYCLE_OUTPUT]) begin
        y_sub <= slot - 4'd1;
      end
    end
  end

  // Square pairs in one pool: the references of this slot's subband at slot cycles 1 to TAPS,
  // c of the previous one at 7 and its y at 9, each resolved a cycle later
  logic              operand_clk;
  logic              result_square_clk;
  logic              cancel_power_clk;
  logic [TAPS-1:0]   operand_select;
  logic              operand_cancel;
  logic              operand_output;
  logic [31:0]       square_operand;
  logic [31:0]       square_operand_next;
  logic [31:0]       square_sum;
  logic [31:0]       square_carry;
  logic [31:0]       square_value;
  logic [31:0]       square_result;
  logic [31:0]       residual_power;

  // Load the operand from the reference of tap t at slot cycle t, from c at 6 and from y at 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_select <= '0;
      operand_cancel <= 1'b0;
      operand_output <= 1'b0;
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        operand_select[t] <= next_cycle == 4'(t);
      end
      operand_cancel <= next_cycle == CYCLE_CANCEL_OPERAND;
      operand_output <= next_cycle == CYCLE_OUTPUT;
    end
  end

  always_comb begin
    square_operand_next = operand_cancel ? {cancel_im, cancel_re} : '0;
    if (operand_output) begin
      square_operand_next = square_operand_next | {output_next_im, output_next_re};
    end
    for (int t = 0; t < TAPS; t++) begin
      if (operand_select[t]) begin
        square_operand_next = square_operand_next | reference_read[t];
      end
    end
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (active && (|phase[TAPS-1:0] || phase[CYCLE_CANCEL_OPERAND] || phase[CYCLE_OUTPUT])),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    square_operand <= square_operand_next;
  end

  product_pool #(
    .COUNT   (2),
    .A_WIDTH (16),
    .B_WIDTH (1),
    .WIDTH   (32),
    .SQUARE  (1'b1)
  ) u_squares (
    .clk   (pool_clk),
    .a     (square_operand),
    .b     (2'b00),
    .sum   (square_sum),
    .carry (square_carry)
  );

  (* keep *) logic [54:0] square_zero;
  (* keep *) logic [54:0] square_one;
  (* keep *) logic [4:0]  square_block;

  assign square_zero = add_blocks(50'(square_sum), 50'(square_carry), 1'b0);
  assign square_one = add_blocks(50'(square_sum), 50'(square_carry), 1'b1);
  assign square_block = block_carries(square_zero, square_one, 1'b0);
  assign square_value = 32'(pick_blocks(square_zero, square_one, square_block));

  // Hold p_out and the reference terms in one register, p_res in another until its beats
  clock_gate u_result_square_gate (
    .clk         (clk),
    .enable      ((active && phase[0]) || |phase[TAPS+1:2]),
    .test_enable (scan_en),
    .gated_clk   (result_square_clk)
  );

  clock_gate u_cancel_power_gate (
    .clk         (clk),
    .enable      (phase[CYCLE_CANCEL_POWER]),
    .test_enable (scan_en),
    .gated_clk   (cancel_power_clk)
  );

  always_ff @(posedge result_square_clk) begin
    square_result <= square_value;
  end

  always_ff @(posedge cancel_power_clk) begin
    residual_power <= square_value;
  end

  // Sum the reference terms at slot cycles 3 to TAPS + 2, and take floor(P / 1024) + 1 at 8
  logic        power_clk;
  logic        scale_clk;
  logic [33:0] reference_power;

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (|phase[TAPS+2:CYCLE_POWER_FIRST]),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (phase[CYCLE_POWER_SCALE]),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  (* keep *) logic [54:0] power_zero;
  (* keep *) logic [54:0] power_one;
  (* keep *) logic [4:0]  power_block;

  assign power_zero = add_blocks(50'(reference_power), 50'(square_result), 1'b0);
  assign power_one = add_blocks(50'(reference_power), 50'(square_result), 1'b1);
  assign power_block = block_carries(power_zero, power_one, 1'b0);

  always_ff @(posedge power_clk) begin
    if (phase[CYCLE_POWER_FIRST]) begin
      reference_power <= 34'(square_result);
    end else begin
      reference_power <= 34'(pick_blocks(power_zero, power_one, power_block));
    end
  end

  always_ff @(posedge scale_clk) begin
    power_scaled <= reference_power[33:10] + 24'd1;
  end

  // Send the estimator beats at slot cycles 2 to 5, two slots on
  logic        result_load;
  logic        result_clk;

  assign result_load = active && slot_cycle >= CYCLE_RESULT && slot_cycle < CYCLE_RESULT + 4'd4 && lag_two_valid;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_data <= '0;
    end else if (phase[CYCLE_RESULT]) begin
      est_data <= square_result[31:16];
    end else if (phase[CYCLE_RESULT + 4'd1]) begin
      est_data <= square_result[15:0];
    end else if (phase[CYCLE_RESULT + 4'd2]) begin
      est_data <= residual_power[31:16];
    end else begin
      est_data <= residual_power[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      est_beat <= 2'd0;
      est_sub <= 4'd0;
    end else begin
      est_valid <= result_load;
      if (result_load) begin
        est_beat <= 2'(slot_cycle - CYCLE_RESULT);
        est_sub <= slot - 4'd2;
      end
    end
  end

  // Update and write back the weights: tap t's reference is taken at slot cycle t - 1, its weight at t + 2
  logic [TAPS-1:0] update_select;
  logic [TAPS-1:0] update_select_next;
  logic [TAPS-1:0] reference_select;
  logic [63:0]     update_weight;
  logic [31:0]     update_reference;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      update_select_next[t] = next_cycle == CYCLE_MERGE - 4'd2 + 4'(t);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_select <= '0;
      reference_select <= '0;
    end else begin
      update_select <= update_select_next;
      for (int t = 0; t < TAPS; t++) begin
        reference_select[t] <= next_cycle == ((t == 0) ? 4'd9 : 4'(t - 1));
      end
    end
  end

  always_comb begin
    update_weight = '0;
    update_reference = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (update_select[t] && !cleared_update) begin
        update_weight = update_weight | weight_update[t];
      end
      if (reference_select[t]) begin
        update_reference = update_reference | reference_update[t];
      end
    end
  end

  canceller_update u_update (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pipeline_enable (active),
    .write_enable    (active && slot_cycle >= CYCLE_MERGE && slot_cycle < CYCLE_MERGE + 4'(TAPS) && lag_two_valid),
    .reference       (update_reference),
    .error_re        (error_re),
    .error_im        (error_im),
    .amount          (amount),
    .adapt           (adapt_update),
    .weight          (update_weight),
    .weight_new      (wgt_wdata)
  );

`ifndef SYNTHESIS
  // Check weight hazards and input timing
  logic [255:0] weight_in_flight;
  logic         reset_seen = 1'b0;

  // Judge nothing before a clock edge has seen the reset. A simulation whose rst_n starts low without an edge
  // leaves every register at its start value until that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_in_flight <= '0;
    end else if (wgt_en) begin
      weight_in_flight[wgt_addr] <= !wgt_we;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && wgt_en && !wgt_we) begin
      weight_read_before_write_back : assert (!weight_in_flight[wgt_addr]);
    end
    if (reset_seen && rst_n && wgt_en && wgt_we) begin
      weight_write_back_without_read : assert (weight_in_flight[wgt_addr]);
    end
    if (reset_seen && rst_n && spec_valid) begin
      spectrum_out_of_slot : assert (running && slot_cycle == 4'd0 && spec_sub == slot || canc_start && spec_sub == 4'd0);
    end
    if (reset_seen && rst_n && canc_start) begin
      frame_start_while_running : assert (!running);
    end
  end
`endif

endmodule
