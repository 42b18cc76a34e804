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
  localparam logic [3:0] CYCLE_MERGE = 4'd4;
  localparam logic [3:0] CYCLE_WRITE = 4'd5;
  localparam logic [3:0] CYCLE_RESIDUAL = 4'd5;
  localparam logic [3:0] CYCLE_GAIN = 4'd5;
  localparam logic [3:0] CYCLE_SQUARE_FIRST = 4'd6;
  localparam logic [3:0] CYCLE_SQUARE_SECOND = 4'd7;
  localparam logic [3:0] CYCLE_SNAPSHOT = 4'd7;
  localparam logic [3:0] CYCLE_OUTPUT = 4'd8;
  localparam logic [3:0] CYCLE_SQUARE_LAST = 4'd9;

  // Size the shared pool: five taps need a fourth multiplier for their squares
  localparam int POOL_COUNT = (TAPS > 4) ? 4 : 3;

  function automatic logic signed [15:0] saturate16(input logic signed [40:0] value);
    if (value > 41'sd32767) begin
      saturate16 = 16'sh7fff;
    end else if (value < -41'sd32768) begin
      saturate16 = -16'sh8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  function automatic logic signed [16:0] widen(input logic [15:0] value);
    widen = {value[15], value};
  endfunction

  function automatic logic [4:0] leading_one(input logic [23:0] value);
    leading_one = 5'd0;
    for (int i = 1; i < 24; i++) begin
      if (value[i]) begin
        leading_one = 5'(i);
      end
    end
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

  always_comb begin
    next_cycle = 4'd0;
    next_slot = 4'd0;
    next_running = 1'b0;
    if (canc_start) begin
      next_cycle = 4'd1;
      next_running = 1'b1;
    end else if (running && slot_cycle != 4'd9) begin
      next_cycle = slot_cycle + 4'd1;
      next_slot = slot;
      next_running = 1'b1;
    end else if (running && slot != 4'd15) begin
      next_slot = slot + 4'd1;
      next_running = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 4'd0;
      slot <= 4'd0;
      running <= 1'b0;
    end else begin
      slot_cycle <= next_cycle;
      slot <= next_slot;
      running <= next_running;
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
      .enable      (active && slot_cycle == 4'(t + 1)),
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
  logic               estimate_low;
  logic [TAPS-1:0]    estimate_select_next;
  logic [3:0]         estimate_step_next;
  logic [3:0]         estimate_step;
  logic [63:0]        estimate_weight;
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
      estimate_low <= 1'b0;
    end else begin
      estimate_select <= estimate_select_next;
      estimate_low <= estimate_step_next[0];
    end
  end

  always_comb begin
    estimate_weight = '0;
    estimate_reference = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (estimate_select[t]) begin
        estimate_weight = estimate_weight | weight_estimate[t];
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
    .first_term      (slot_cycle == CYCLE_RESIDUAL),
    .weight          (estimate_weight),
    .reference       (estimate_reference),
    .low_half        (estimate_low),
    .low_term        (estimate_step[0]),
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
  logic [33:0]        reference_power;
  logic [23:0]        power_scaled;
  logic [4:0]         amount;
  logic               adapt_update;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (active && slot_cycle == CYCLE_SNAPSHOT),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // Form 6 - sh = msb(P + 1024) - 10 + max(mu, 8) - 8
  assign power_scaled = reference_power[33:10] + 24'd1;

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
  logic               estimate_wrapped_re;
  logic               estimate_wrapped_im;
  logic signed [15:0] cancel_next_re;
  logic signed [15:0] cancel_next_im;
  logic signed [15:0] spectrum_re;
  logic signed [15:0] spectrum_im;
  logic signed [15:0] error_next_re;
  logic signed [15:0] error_next_im;
  logic signed [15:0] cancel_re;
  logic signed [15:0] cancel_im;
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;

  clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (active && slot_cycle == CYCLE_RESIDUAL),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  // Saturate high where acc + 2^15 wrapped past 2^39 in the accumulator
  assign estimate_wrapped_re = estimate_re[39] && estimate_re[38:15] == '0;
  assign estimate_wrapped_im = estimate_im[39] && estimate_im[38:15] == '0;

  always_comb begin
    cancel_next_re = saturate16(41'(estimate_re >>> 16));
    cancel_next_im = saturate16(41'(estimate_im >>> 16));
    if (estimate_wrapped_re) begin
      cancel_next_re = 16'sh7fff;
    end
    if (estimate_wrapped_im) begin
      cancel_next_im = 16'sh7fff;
    end
    if (bypass_held) begin
      cancel_next_re = '0;
      cancel_next_im = '0;
    end
  end

  assign spectrum_re = spectrum_old[31:16];
  assign spectrum_im = spectrum_old[15:0];
  assign error_next_re = saturate16(41'(spectrum_re) - 41'(cancel_next_re));
  assign error_next_im = saturate16(41'(spectrum_im) - 41'(cancel_next_im));

  always_ff @(posedge residual_clk) begin
    cancel_re <= cancel_next_re;
    cancel_im <= cancel_next_im;
    error_re <= error_next_re;
    error_im <= error_next_im;
  end

  // Share a pool: P = M1 + M2, Q = M1 - M3, R = M3 + M4
  logic               pool_clk;
  logic [31:0]        update_reference;
  logic signed [15:0] update_reference_re;
  logic signed [15:0] update_reference_im;
  logic [15:0]        square_item [0:9];
  logic signed [15:0] output_next_re;
  logic signed [15:0] output_next_im;
  logic [16:0]        pool_a [0:3];
  logic [16:0]        pool_b [0:3];
  logic [POOL_COUNT*17-1:0] pool_a_packed;
  logic [POOL_COUNT*17-1:0] pool_b_packed;
  logic signed [34:0] pool_p;
  logic signed [34:0] pool_q;
  logic signed [34:0] pool_r;

  clock_gate u_pool_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (pool_clk)
  );

  always_comb begin
    update_reference = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (slot_cycle == 4'(t)) begin
        update_reference = update_reference | reference_update[t];
      end
    end
  end

  assign update_reference_re = update_reference[31:16];
  assign update_reference_im = update_reference[15:0];

  // List the reference parts to square: rr0, ri0, rr1, ri1, ...
  for (genvar i = 0; i < 10; i++) begin : g_square
    if (i < 2 * TAPS) begin : g_used
      assign square_item[i] = (i % 2 == 0) ? reference_estimate[i / 2][31:16] : reference_estimate[i / 2][15:0];
    end else begin : g_unused
      assign square_item[i] = '0;
    end
  end

  // Round y at once for the power products
  assign output_next_re = saturate16((41'(pool_p) + 41'sd128) >>> 8);
  assign output_next_im = saturate16((41'(pool_r) + 41'sd128) >>> 8);

  // Pick operands by slot cycle, update by default
  always_comb begin
    pool_a[0] = 17'(error_re) + 17'(error_im);
    pool_b[0] = widen(update_reference_re);
    pool_a[1] = widen(error_im);
    pool_b[1] = 17'(update_reference_im) - 17'(update_reference_re);
    pool_a[2] = widen(error_re);
    pool_b[2] = 17'(update_reference_re) + 17'(update_reference_im);
    pool_a[3] = '0;
    pool_b[3] = '0;
    case (slot_cycle)
      // Take e straight from the residual logic to keep Y_k at cycle 10k + 19
      CYCLE_GAIN: begin
        pool_a[0] = '0;
        pool_a[1] = {1'b0, gain_held};
        pool_b[1] = widen(error_next_re);
        pool_a[2] = {1'b0, gain_held};
        pool_b[2] = widen(error_next_im);
      end
      CYCLE_SQUARE_FIRST, CYCLE_SQUARE_SECOND: begin
        for (int i = 0; i < POOL_COUNT; i++) begin
          pool_a[i] = widen(square_item[(slot_cycle == CYCLE_SQUARE_FIRST ? 0 : POOL_COUNT) + i]);
          pool_b[i] = pool_a[i];
        end
      end
      CYCLE_OUTPUT: begin
        pool_a[0] = widen(output_next_re);
        pool_a[1] = widen(output_next_im);
        pool_a[2] = widen(cancel_re);
        pool_a[3] = (POOL_COUNT > 3) ? widen(cancel_im) : 17'd0;
        for (int i = 0; i < 4; i++) begin
          pool_b[i] = pool_a[i];
        end
      end
      CYCLE_SQUARE_LAST: begin
        pool_a[0] = widen(square_item[2 * POOL_COUNT]);
        pool_a[1] = widen(square_item[2 * POOL_COUNT + 1]);
        pool_a[2] = (POOL_COUNT > 3) ? 17'd0 : widen(cancel_im);
        for (int i = 0; i < 4; i++) begin
          pool_b[i] = pool_a[i];
        end
      end
      default: ;
    endcase
  end

  for (genvar i = 0; i < POOL_COUNT; i++) begin : g_pool_operand
    assign pool_a_packed[i*17 +: 17] = pool_a[i];
    assign pool_b_packed[i*17 +: 17] = pool_b[i];
  end

  product_pool #(
    .COUNT   (POOL_COUNT),
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_pool (
    .clk   (pool_clk),
    .a     (pool_a_packed),
    .b     (pool_b_packed),
    .sum_p (pool_p),
    .sum_q (pool_q),
    .sum_r (pool_r)
  );

  // Sum the reference squares of slot cycles 6, 7 and 9, one two-input add a cycle
  logic        partial_clk;
  logic        power_clk;
  logic [32:0] power_partial;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (active && (slot_cycle == 4'd9 || slot_cycle == 4'd0 || slot_cycle == 4'd2)),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (active && (slot_cycle == 4'd0 || slot_cycle == 4'd1 || slot_cycle == 4'd3)),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (slot_cycle == 4'd2) begin
      power_partial <= pool_p[32:0];
    end else begin
      power_partial <= pool_p[32:0] + pool_r[32:0];
    end
  end

  always_ff @(posedge power_clk) begin
    if (slot_cycle == 4'd0) begin
      reference_power <= 34'(power_partial);
    end else begin
      reference_power <= reference_power + 34'(power_partial);
    end
  end

  // Register the gain stage output
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (active && slot_cycle == CYCLE_OUTPUT && lag_one_valid),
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
      y_valid <= active && slot_cycle == CYCLE_OUTPUT && lag_one_valid;
      if (active && slot_cycle == CYCLE_OUTPUT) begin
        y_sub <= slot - 4'd1;
      end
    end
  end

  // Send the estimator beats at slot cycles 2 to 5, two slots on
  logic        result_load;
  logic        result_clk;
  logic [15:0] output_power_low;
  logic [31:0] residual_power;

  assign result_load = active && slot_cycle >= CYCLE_RESULT && slot_cycle < CYCLE_RESULT + 4'd4 && lag_two_valid;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Add the second part of the residual power, which three multipliers deliver late
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_data <= '0;
      output_power_low <= '0;
      residual_power <= '0;
    end else begin
      case (slot_cycle)
        CYCLE_RESULT: begin
          est_data <= pool_p[31:16];
          output_power_low <= pool_p[15:0];
          residual_power <= pool_r[31:0];
        end
        CYCLE_RESULT + 4'd1: begin
          est_data <= output_power_low;
          residual_power <= residual_power + pool_r[31:0];
        end
        CYCLE_RESULT + 4'd2: begin
          est_data <= residual_power[31:16];
        end
        default: begin
          est_data <= residual_power[15:0];
        end
      endcase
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

  // Update and write back the weights
  logic [TAPS-1:0] update_select;
  logic [TAPS-1:0] update_select_next;
  logic [63:0]     update_weight;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      update_select_next[t] = next_cycle == CYCLE_MERGE + 4'(t);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_select <= '0;
    end else begin
      update_select <= update_select_next;
    end
  end

  always_comb begin
    update_weight = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (update_select[t] && !cleared_update) begin
        update_weight = update_weight | weight_update[t];
      end
    end
  end

  canceller_update u_update (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pipeline_enable (active),
    .write_enable    (active && slot_cycle >= CYCLE_MERGE && slot_cycle < CYCLE_MERGE + 4'(TAPS) && lag_two_valid),
    .product_re      (pool_p[32:0]),
    .product_im      (pool_q[32:0]),
    .amount          (amount),
    .adapt           (adapt_update),
    .weight          (update_weight),
    .weight_new      (wgt_wdata)
  );

`ifndef SYNTHESIS
  // Check weight hazards and input timing
  logic [255:0] weight_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_in_flight <= '0;
    end else if (wgt_en) begin
      weight_in_flight[wgt_addr] <= !wgt_we;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && wgt_en && !wgt_we) begin
      weight_read_before_write_back : assert (!weight_in_flight[wgt_addr]);
    end
    if (rst_n && wgt_en && wgt_we) begin
      weight_write_back_without_read : assert (weight_in_flight[wgt_addr]);
    end
    if (rst_n && spec_valid) begin
      spectrum_out_of_slot : assert (running && slot_cycle == 4'd0 && spec_sub == slot || canc_start && spec_sub == 4'd0);
    end
    if (rst_n && canc_start) begin
      frame_start_while_running : assert (!running);
    end
  end
`endif

endmodule
