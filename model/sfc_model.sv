// Retezat-SFC reference model

module sfc_model #(parameter int TAPS = 3) ();

  import sfc_pkg::*;

  logic        out_valid;
  logic [63:0] out_re;
  logic [63:0] out_im;
  logic        pwr_d_en;
  logic        pwr_d_en_known;
  logic        ambiguous;
  longint      cycle;

  // Port timing
  localparam longint T_IN = 22;
  localparam longint T_OUT = 6;
  localparam longint OUT_LATENCY = 380;
  localparam longint LATEST_SAMPLE = 21;
  localparam longint CANCEL_OFFSET = T_IN + 96;
  localparam longint CAPTURE_OFFSET = T_IN + 128;
  localparam longint OUTPUT_OFFSET = T_IN + 12 + T_OUT;
  localparam longint PARTITION_RESET_DELAY = 3;
  localparam longint PARTITION_READY = 259;
  localparam longint INIT_CYCLES = 64;
  localparam longint CONFIG_LEAD = 64;
  localparam longint BANDD_RESET_CYCLES = 16;
  localparam longint BANDD_CLEAR_CYCLES = 512;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int MAX_DELAY_INT = 16 - TAPS;
  localparam longint MAX_DELAY = longint'(MAX_DELAY_INT);

  // The top's reset release is not given at the ports, so a sample captured in
  // the first GRID_UNSURE cycles after rst_n rises may or may not start the grid.
  localparam longint GRID_UNSURE = 4;

  // Latency allowances for register reads of values the ports do not time exactly
  localparam longint RESULT_WRITE_SPAN = 142;
  localparam longint INTEGRATOR_WRITE_SPAN = 16;
  localparam longint COUNTER_SPAN = 5;
  localparam longint STATUS_SPAN = 8;
  localparam longint BANDD_WILD_SPAN = 400;

  // Register map
  localparam int ADDR_ID = 'h00;
  localparam int ADDR_STATUS = 'h01;
  localparam int ADDR_MUTE = 'h02;
  localparam int ADDR_WEIGHT_CLEAR = 'h03;
  localparam int ADDR_BANDD_CTRL = 'h04;
  localparam int ADDR_BANDD_STATUS = 'h05;
  localparam int ADDR_LEAK = 'h06;
  localparam int ADDR_MARGIN = 'h07;
  localparam int ADDR_START_GAIN = 'h08;
  localparam int ADDR_STEP = 'h09;
  localparam int ADDR_OUT_FLOOR = 'h0A;
  localparam int ADDR_RES_FLOOR = 'h0B;
  localparam int ADDR_VALID_FRAMES = 'h0C;
  localparam int ADDR_SMP_CLEAR = 'h0D;
  localparam int ADDR_SMP_EMPTY = 'h0E;
  localparam int ADDR_BAND_CFG = 'h18;
  localparam int ADDR_CARRIER_MAP = 'h1C;
  localparam int ADDR_REQ_GAIN = 'h20;
  localparam int ADDR_APPLIED_GAIN = 'h30;
  localparam int ADDR_ISOLATION = 'h40;
  localparam int ADDR_INTEGRATOR = 'h80;
  localparam longint ID_VALUE = 'h53464301;
  localparam longint CARE_ALL = 64'hFFFF_FFFF;

  // Band D sequencer states, as read in BANDD_STATUS
  localparam int BANDD_OFF = 0;
  localparam int BANDD_WAIT = 1;
  localparam int BANDD_CLOCK = 2;
  localparam int BANDD_CLEARING = 3;
  localparam int BANDD_ON = 4;

  // Constant tables
  longint proto [64];
  longint twiddle_c [16];
  longint twiddle_s [16];
  longint log_table [64];
  longint exp_table [64];
  bit     tables_loaded;

  // Core reset
  bit     in_reset;
  longint release_cycle;

  // Sample sequencer
  bit     grid_locked;
  longint grid_frame;
  int     slot;
  longint window_start;
  longint window_length;
  bit     window_taken;
  longint window_re [4];
  longint window_im [4];
  bit     last_offset_valid;
  longint last_offset;
  bit     gap_since_last;
  bit     relock_pending;
  longint relock_offset;
  longint frame_start [64];
  longint grid_re [4][128];
  longint grid_im [4][128];

  // Output slots
  longint pulse_time [32];
  longint pulse_frame [32];
  int     pulse_slot [32];
  int     pulse_head;
  int     pulse_count;
  bit [3:0] mute;

  // Partitions
  bit     band_released [4];
  longint band_ready [4];
  bit     band_started [4];
  longint band_start_frame [4];
  longint lane_cut_edge [4];
  longint band_config [4];
  bit     clear_pending [4];
  longint weight_re [4][16][TAPS];
  longint weight_im [4][16][TAPS];
  longint history_re [4][16][16];
  longint history_im [4][16][16];
  longint synth_re [4][8][16];
  longint synth_im [4][8][16];
  longint output_re [4][8][8];
  longint output_im [4][8][8];
  longint output_frame [4][8];
  longint gain_sent [4][16];
  longint gain_applied [4][16];

  // Estimator results in flight, two frames a band because they overlap by 17 cycles
  bit     result_active [4][2];
  longint result_base [4][2];
  int     result_next [4][2];
  longint result_frame [4][2];
  longint result_out [4][2][16];
  longint result_res [4][2][16];

  // Estimator
  longint integrator [128];
  longint taken_frame [2][4];
  int     taken_count [2][4];
  longint taken_sum_out [2][4][4];
  longint taken_sum_res [2][4][4];
  longint take_cycle [64];
  int     take_subband [64];
  longint take_frame [64];
  int     take_carrier [64];
  longint take_out [64];
  longint take_res [64];
  int     take_head;
  longint carrier_gain [16];
  bit     carrier_valid [16];
  longint carrier_count [16];
  longint carrier_rise [16];
  bit     band_event [4];
  longint last_update_cycle;

  // Results taken during carrier map writes, in the order they were taken
  localparam int SPLIT_WRITES = 4;
  localparam int SPLIT_RESULTS = 8;
  int     split_writes;
  int     split_band [SPLIT_WRITES];
  int     split_size [SPLIT_WRITES];
  longint split_last_frame [SPLIT_WRITES];
  longint split_frame [SPLIT_WRITES][SPLIT_RESULTS];
  int     split_from [SPLIT_WRITES][SPLIT_RESULTS];
  int     split_to [SPLIT_WRITES][SPLIT_RESULTS];
  longint split_out [SPLIT_WRITES][SPLIT_RESULTS];
  longint split_res [SPLIT_WRITES][SPLIT_RESULTS];

  // Register file
  longint leak;
  longint margin;
  longint start_gain;
  longint step_size;
  longint out_floor;
  longint res_floor;
  longint valid_frames;
  longint carrier_map [4];
  longint req_gain [16];

  // Sample counters (SMP_EMPTY, SMP_DROPPED, SMP_RELOCKS) as a range after a clear of unknown cycle
  longint counter_low [3];
  longint counter_high [3];
  longint counter_stamp [3][64];
  int     counter_head [3];

  // Recent rule boundaries
  longint cancel_start [4];
  bit     cancel_ran [4][4];
  int     cancel_head;
  longint capture_time [4];
  int     capture_head;
  longint config_last [4][8];
  bit     config_changes [4][8];
  int     config_writes [4];

  // Band D sequencer
  int     bandd_state;
  bit     bandd_lost;
  bit     bandd_armed;
  longint bandd_clock_edge;
  longint bandd_loss_cycle;
  bit     good_stage1;
  bit     good_stage2;
  longint good_last_high;
  bit     good_previous;
  bit     good_synced;
  longint pwr_unknown_until;
  longint bandd_wild_until;
  longint status_value;

  // Register read history: a value is possible from log_from until a newer one is sure
  localparam int LOG_DEPTH = 32;
  longint log_from [256][LOG_DEPTH];
  longint log_sure [256][LOG_DEPTH];
  longint log_low [256][LOG_DEPTH];
  longint log_high [256][LOG_DEPTH];
  longint log_care [256][LOG_DEPTH];
  int     log_head [256];
  int     log_count [256];

  // Transform and analysis scratch
  longint fft_re [16];
  longint fft_im [16];
  longint stage_re [16];
  longint stage_im [16];
  longint spectrum_re [16];
  longint spectrum_im [16];
  longint carrier_sum_out [16];
  longint carrier_sum_res [16];

  // Evaluation scratch
  bit     band_complete [4];
  longint next_count [16];
  longint next_rise [16];
  bit     next_valid [16];
  longint next_gain [16];
  longint next_iso [16];
  bit     iso_open [16];

  // The outer loops of the frame work carry unroll_disable. Unrolled, the
  // model grows to about 90,000 lines of C++ under Verilator and the bench
  // takes minutes to build.

  // ---------------------------------------------------------------------------
  // Arithmetic

  // Multiply the bit patterns unsigned to avoid the simulator's signed-multiply
  // helpers. Every datapath product fits in 50 bits, so the low 64 bits of the
  // unsigned product are the exact signed result.
  function automatic longint product(input longint left, input longint right);
    return $signed($unsigned(left) * $unsigned(right));
  endfunction

  function automatic longint sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint sat32(input longint value);
    if (value > 64'sh7FFF_FFFF) return 64'sh7FFF_FFFF;
    if (value < -64'sh8000_0000) return -64'sh8000_0000;
    return value;
  endfunction

  function automatic longint usaturate(input longint value, input int bits);
    longint top;
    top = (64'sd1 <<< bits) - 1;
    if (value > top) return top;
    if (value < 0) return 0;
    return value;
  endfunction

  function automatic longint rnd(input longint value, input int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int msb(input longint value);
    int position;
    position = 0;
    for (int width = 32; width > 0; width = width / 2)
      if ((value >> width) != 0) begin
        value = value >> width;
        position += width;
      end
    return position;
  endfunction

  function automatic longint wrap40(input longint value);
    longint field;
    field = value & 64'sh0000_00FF_FFFF_FFFF;
    if (field >= 64'sh0000_0080_0000_0000) field = field - 64'sh0000_0100_0000_0000;
    return field;
  endfunction

  function automatic longint sign_extend(input longint value, input int bits);
    longint field;
    field = value & ((64'sd1 <<< bits) - 1);
    if (field >= (64'sd1 <<< (bits - 1))) field = field - (64'sd1 <<< bits);
    return field;
  endfunction

  function automatic longint min_of(input longint left, input longint right);
    return (left < right) ? left : right;
  endfunction

  function automatic longint max_of(input longint left, input longint right);
    return (left > right) ? left : right;
  endfunction

  // log16(S) in 1/16 dB
  function automatic longint log16(input longint sum);
    int     position;
    longint fraction;
    longint log2_value;
    if (sum <= 0) return 0;
    position = msb(sum);
    fraction = ((sum << 6) >> position) - 64;
    log2_value = 64 * position + log_table[int'(fraction)];
    return (log2_value * 3083 + 2048) >> 12;
  endfunction

  // lin(G) in Q8.8
  function automatic longint lin_gain(input longint gain);
    longint q;
    longint whole;
    longint mantissa;
    longint linear;
    q = (gain * 5443) >>> 13;
    whole = q >>> 6;
    mantissa = exp_table[int'(q & 63)];
    if (whole < 7) linear = rnd(mantissa, int'(7 - whole));
    else linear = mantissa <<< (whole - 7);
    return usaturate(linear, 16);
  endfunction

  // Normalize a 60-bit integrator value to {E, M}
  function automatic longint integrator_word(input longint value);
    int exponent;
    if (value < (64'sd1 <<< 26)) return value;
    exponent = msb(value) - 25;
    return (longint'(exponent) <<< 26) | (value >> exponent);
  endfunction

  function automatic longint integrator_value(input longint word);
    return (word & ((64'sd1 <<< 26) - 1)) <<< ((word >> 26) & 63);
  endfunction

  // ---------------------------------------------------------------------------
  // Bookkeeping

  task automatic flag_ambiguous(input string reason);
    if (!ambiguous) $display("MODEL AMBIGUOUS: %s (cycle %0d)", reason, cycle);
    else $display("MODEL AMBIGUOUS: %s (cycle %0d, already flagged)", reason, cycle);
    ambiguous = 1'b1;
  endtask

  task automatic load_tables();
    for (int index = 0; index < 64; index++) begin
      proto[index] = longint'(prototype_coef(index[5:0]));
      log_table[index] = longint'(log2_fraction(index[5:0]));
      exp_table[index] = longint'(exp2_fraction(index[5:0]));
    end
    for (int index = 0; index < 16; index++) begin
      twiddle_c[index] = longint'(twiddle_cos(index[3:0]));
      twiddle_s[index] = longint'(twiddle_sin(index[3:0]));
    end
    tables_loaded = 1'b1;
  endtask

  task automatic log_range(input int addr, input longint from_cycle, input longint sure_cycle,
                           input longint low, input longint high, input longint care);
    int entry;
    entry = (log_head[addr] + 1) % LOG_DEPTH;
    log_head[addr] = entry;
    if (log_count[addr] < LOG_DEPTH) log_count[addr]++;
    log_from[addr][entry] = from_cycle;
    log_sure[addr][entry] = sure_cycle;
    log_low[addr][entry] = low;
    log_high[addr][entry] = high;
    log_care[addr][entry] = care;
  endtask

  task automatic log_value(input int addr, input longint from_cycle, input longint sure_cycle,
                           input longint value, input longint care);
    log_range(addr, from_cycle, sure_cycle, value, value, care);
  endtask

  // Band D's estimator values are unknown for a while after a POWER_DOWN that cut results
  function automatic longint bandd_care(input int band, input longint care);
    if (band == 3 && cycle <= bandd_wild_until) return 0;
    return care;
  endfunction

  task automatic log_status(input longint from_cycle, input longint sure_cycle);
    log_value(ADDR_STATUS, from_cycle, sure_cycle, status_value, CARE_ALL);
  endtask

  task automatic set_status_bit(input int position, input bit value, input longint from_cycle, input longint sure_cycle);
    status_value[position] = value;
    log_status(from_cycle, sure_cycle);
  endtask

  function automatic longint bandd_status_word();
    longint word;
    word = longint'(bandd_state);
    word[3] = bandd_lost;
    word[4] = (bandd_state != BANDD_OFF);
    word[5] = good_synced;
    return word;
  endfunction

  task automatic log_bandd_status(input longint from_cycle, input longint sure_cycle, input longint care);
    log_value(ADDR_BANDD_STATUS, from_cycle, sure_cycle, bandd_status_word(), care);
  endtask

  task automatic counter_event(input int index, input longint stamp, input longint span);
    counter_head[index] = (counter_head[index] + 1) % 64;
    counter_stamp[index][counter_head[index]] = stamp;
    counter_low[index] = min_of(counter_low[index] + 1, 65535);
    counter_high[index] = min_of(counter_high[index] + 1, 65535);
    log_range(ADDR_SMP_EMPTY + index, stamp, stamp + span, counter_low[index], counter_high[index], CARE_ALL);
  endtask

  function automatic longint frame_start_of(input longint frame);
    return frame_start[int'(frame & 63)];
  endfunction

  // First cycle in which the core can perform an access that the bench saw complete at last
  function automatic longint access_floor(input longint first, input longint last);
    if (release_cycle <= last && release_cycle + INIT_CYCLES > first) return min_of(release_cycle + INIT_CYCLES, last);
    return first;
  endfunction

  function automatic bit capture_inside(input longint lower, input longint last);
    for (int index = 0; index < 4; index++)
      if (capture_time[index] > lower && capture_time[index] <= last) return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Resets

  task automatic clear_band(input int band);
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      for (int t = 0; t < TAPS; t++) begin
        weight_re[band][k][t] = 0;
        weight_im[band][k][t] = 0;
      end
      for (int frame = 0; frame < 16; frame++) begin
        history_re[band][frame][k] = 0;
        history_im[band][frame][k] = 0;
      end
      for (int frame = 0; frame < 8; frame++) begin
        synth_re[band][frame][k] = 0;
        synth_im[band][frame][k] = 0;
      end
      gain_applied[band][k] = 256;
    end
    for (int frame = 0; frame < 8; frame++) output_frame[band][frame] = -1;
    band_started[band] = 1'b0;
    clear_pending[band] = 1'b0;
    for (int parity = 0; parity < 2; parity++) begin
      result_active[band][parity] = 1'b0;
      taken_frame[parity][band] = -1000;
      taken_count[parity][band] = 0;
    end
  endtask

  task automatic core_reset();
    longint now;
    now = cycle;
    in_reset = 1'b1;
    release_cycle = NEVER;

    grid_locked = 1'b0;
    grid_frame = 0;
    slot = 0;
    window_start = 0;
    window_length = 20;
    window_taken = 1'b0;
    last_offset_valid = 1'b0;
    gap_since_last = 1'b0;
    relock_pending = 1'b0;
    relock_offset = 0;
    for (int index = 0; index < 64; index++) frame_start[index] = NEVER;
    for (int band = 0; band < 4; band++)
      for (int index = 0; index < 128; index++) begin
        grid_re[band][index] = 0;
        grid_im[band][index] = 0;
      end
    pulse_head = 0;
    pulse_count = 0;
    mute = 4'b0;

    /* verilator unroll_disable */
    for (int band = 0; band < 4; band++) begin
      clear_band(band);
      band_released[band] = 1'b0;
      band_ready[band] = NEVER;
      band_start_frame[band] = 0;
      lane_cut_edge[band] = (band == 3) ? 0 : NEVER;
      band_config[band] = 'h1AA;
      band_event[band] = 1'b0;
      config_writes[band] = 0;
      for (int k = 0; k < 16; k++) gain_sent[band][k] = 256;
    end

    for (int index = 0; index < 128; index++) integrator[index] = 0;
    for (int carrier = 0; carrier < 16; carrier++) begin
      carrier_gain[carrier] = 0;
      carrier_valid[carrier] = 1'b0;
      carrier_count[carrier] = 0;
      carrier_rise[carrier] = 0;
      req_gain[carrier] = 0;
    end
    last_update_cycle = -NEVER;
    take_head = 0;
    for (int entry = 0; entry < 64; entry++) take_cycle[entry] = -NEVER;
    split_writes = 0;

    leak = 8;
    margin = 240;
    start_gain = 0;
    step_size = 16;
    out_floor = 482;
    res_floor = 482;
    valid_frames = 64;
    for (int band = 0; band < 4; band++) carrier_map[band] = 0;

    for (int index = 0; index < 3; index++) begin
      counter_low[index] = 0;
      counter_high[index] = 0;
      counter_head[index] = 0;
      for (int entry = 0; entry < 64; entry++) counter_stamp[index][entry] = -NEVER;
    end
    for (int index = 0; index < 4; index++) begin
      cancel_start[index] = -NEVER;
      capture_time[index] = -NEVER;
      for (int band = 0; band < 4; band++) cancel_ran[index][band] = 1'b0;
    end
    cancel_head = 0;
    capture_head = 0;

    bandd_state = BANDD_OFF;
    bandd_lost = 1'b0;
    bandd_armed = 1'b0;
    bandd_loss_cycle = -NEVER;
    pwr_unknown_until = -NEVER;
    bandd_wild_until = -NEVER;
    status_value = 0;

    // Reset values as read back
    /* verilator unroll_disable */
    for (int addr = 0; addr < 256; addr++) begin
      log_head[addr] = 0;
      log_count[addr] = 0;
      log_value(addr, now, now + 1, 0, CARE_ALL);
    end
    log_value(ADDR_ID, now, now + 1, ID_VALUE, CARE_ALL);
    log_value(ADDR_LEAK, now, now + 1, leak, CARE_ALL);
    log_value(ADDR_MARGIN, now, now + 1, margin, CARE_ALL);
    log_value(ADDR_STEP, now, now + 1, step_size, CARE_ALL);
    log_value(ADDR_OUT_FLOOR, now, now + 1, out_floor, CARE_ALL);
    log_value(ADDR_RES_FLOOR, now, now + 1, res_floor, CARE_ALL);
    log_value(ADDR_VALID_FRAMES, now, now + 1, valid_frames, CARE_ALL);
    for (int band = 0; band < 4; band++) log_value(ADDR_BAND_CFG + band, now, now + 1, 'h1AA, CARE_ALL);
    for (int carrier = 0; carrier < 16; carrier++) log_value(ADDR_APPLIED_GAIN + carrier, now, now + 1, 256 << 16, CARE_ALL);
    log_bandd_status(now, now + 1, CARE_ALL & ~('h20));
  endtask

  task automatic reset_release();
    in_reset = 1'b0;
    release_cycle = cycle;
    for (int band = 0; band < 3; band++) begin
      band_released[band] = 1'b1;
      band_ready[band] = cycle + PARTITION_RESET_DELAY + PARTITION_READY;
    end
  endtask

  // Raise the STATUS bits in the cycle they become true
  task automatic status_events();
    if (cycle == release_cycle + INIT_CYCLES) set_status_bit(5, 1'b1, cycle, cycle + 1);
    for (int band = 0; band < 3; band++)
      if (cycle == band_ready[band]) set_status_bit(band, 1'b1, cycle, cycle + STATUS_SPAN);
  endtask

  // ---------------------------------------------------------------------------
  // Transform: 16 points as 4 x 4, forward q = -j, inverse q = +j

  // Exact 4-point sums y[k] = sum of x[n] q^(n k) over quad_re/quad_im, in place.
  // With q^2 = -1: y0 = s0 + s1, y2 = s0 - s1, y1 = d0 + q d1, y3 = d0 - q d1.
  longint quad_re [4];
  longint quad_im [4];

  task automatic four_point(input bit inverse);
    longint s0_re;
    longint s0_im;
    longint s1_re;
    longint s1_im;
    longint d0_re;
    longint d0_im;
    longint qd_re;
    longint qd_im;
    s0_re = quad_re[0] + quad_re[2];
    s0_im = quad_im[0] + quad_im[2];
    s1_re = quad_re[1] + quad_re[3];
    s1_im = quad_im[1] + quad_im[3];
    d0_re = quad_re[0] - quad_re[2];
    d0_im = quad_im[0] - quad_im[2];
    if (inverse) begin
      qd_re = quad_im[3] - quad_im[1];
      qd_im = quad_re[1] - quad_re[3];
    end else begin
      qd_re = quad_im[1] - quad_im[3];
      qd_im = quad_re[3] - quad_re[1];
    end
    quad_re[0] = s0_re + s1_re;
    quad_im[0] = s0_im + s1_im;
    quad_re[2] = s0_re - s1_re;
    quad_im[2] = s0_im - s1_im;
    quad_re[1] = d0_re + qd_re;
    quad_im[1] = d0_im + qd_im;
    quad_re[3] = d0_re - qd_re;
    quad_im[3] = d0_im - qd_im;
  endtask

  task automatic transform(input bit inverse);
    longint product_re;
    longint product_im;
    longint sine;
    int     twiddle;

    // A[n2][k1] over n1, then B = rnd(A T[n2 k1], 15) where n2 k1 != 0
    /* verilator unroll_disable */
    for (int n2 = 0; n2 < 4; n2++) begin
      for (int n1 = 0; n1 < 4; n1++) begin
        quad_re[n1] = fft_re[4 * n1 + n2];
        quad_im[n1] = fft_im[4 * n1 + n2];
      end
      four_point(inverse);
      for (int k1 = 0; k1 < 4; k1++) begin
        twiddle = n2 * k1;
        if (twiddle != 0) begin
          sine = inverse ? twiddle_s[twiddle] : -twiddle_s[twiddle];
          product_re = rnd(product(quad_re[k1], twiddle_c[twiddle]) - product(quad_im[k1], sine), 15);
          product_im = rnd(product(quad_re[k1], sine) + product(quad_im[k1], twiddle_c[twiddle]), 15);
          quad_re[k1] = product_re;
          quad_im[k1] = product_im;
        end
        stage_re[4 * n2 + k1] = quad_re[k1];
        stage_im[4 * n2 + k1] = quad_im[k1];
      end
    end

    // Z[k1 + 4 k2] over n2, output sat16(rnd(Z, 2))
    /* verilator unroll_disable */
    for (int k1 = 0; k1 < 4; k1++) begin
      for (int n2 = 0; n2 < 4; n2++) begin
        quad_re[n2] = stage_re[4 * n2 + k1];
        quad_im[n2] = stage_im[4 * n2 + k1];
      end
      four_point(inverse);
      for (int k2 = 0; k2 < 4; k2++) begin
        fft_re[k1 + 4 * k2] = sat16(rnd(quad_re[k2], 2));
        fft_im[k1 + 4 * k2] = sat16(rnd(quad_im[k2], 2));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Partition datapath, one data frame

  task automatic analysis(input int band, input longint frame);
    longint base;
    longint n;
    longint sum_re;
    longint sum_im;
    int     index;
    int     tap;

    base = 8 * band_start_frame[band];
    /* verilator unroll_disable */
    for (int m = 0; m < 16; m++) begin
      sum_re = 0;
      sum_im = 0;
      for (int l = 0; l < 4; l++) begin
        tap = m + 16 * l;
        n = 8 * frame + 7 - longint'(tap);
        if (n >= 0) begin
          index = int'((base + n) & 127);
          sum_re += product(proto[m + 16 * l], grid_re[band][index]);
          sum_im += product(proto[m + 16 * l], grid_im[band][index]);
        end
      end
      stage_re[m] = sat16(rnd(sum_re, 14));
      stage_im[m] = sat16(rnd(sum_im, 14));
    end

    // Reorder a[p] = u[(6 - p + 8 (F mod 2)) mod 16]
    /* verilator unroll_disable */
    for (int p = 0; p < 16; p++) begin
      index = (6 - p + 8 * int'(frame & 1)) & 15;
      fft_re[p] = stage_re[index];
      fft_im[p] = stage_im[index];
    end
    transform(1'b0);
    for (int k = 0; k < 16; k++) begin
      spectrum_re[k] = fft_re[k];
      spectrum_im[k] = fft_im[k];
    end
  endtask

  task automatic canceller(input int band, input longint frame, input int queue);
    longint mu;
    longint delay;
    bit     adapt;
    bit     bypass;
    longint ref_re [16];
    longint ref_im [16];
    longint lag;
    longint acc_re;
    longint acc_im;
    longint c_re;
    longint c_im;
    longint e_re;
    longint e_im;
    longint y_re;
    longint y_im;
    longint ref_power;
    longint shift;
    longint v_re;
    longint v_im;
    int     row;

    mu = band_config[band] & 15;
    delay = (band_config[band] >> 4) & 15;
    adapt = band_config[band][8];
    bypass = band_config[band][9];
    if (delay < 1) delay = 1;
    if (delay > MAX_DELAY) delay = MAX_DELAY;
    row = int'(frame & 15);

    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      // References and their power
      ref_power = 0;
      for (int t = 0; t < TAPS; t++) begin
        lag = frame - delay - longint'(t);
        if (lag >= 0) begin
          ref_re[t] = history_re[band][int'(lag & 15)][k];
          ref_im[t] = history_im[band][int'(lag & 15)][k];
        end else begin
          ref_re[t] = 0;
          ref_im[t] = 0;
        end
        ref_power += product(ref_re[t], ref_re[t]) + product(ref_im[t], ref_im[t]);
      end

      // Estimate
      acc_re = 0;
      acc_im = 0;
      for (int t = 0; t < TAPS; t++) begin
        acc_re = wrap40(acc_re + ((product(weight_re[band][k][t], ref_re[t]) - product(weight_im[band][k][t], ref_im[t])) >>> 8));
        acc_im = wrap40(acc_im + ((product(weight_re[band][k][t], ref_im[t]) + product(weight_im[band][k][t], ref_re[t])) >>> 8));
      end
      if (bypass) begin
        c_re = 0;
        c_im = 0;
      end else begin
        c_re = sat16(rnd(acc_re, 16));
        c_im = sat16(rnd(acc_im, 16));
      end

      // Residual and gain stage
      e_re = sat16(spectrum_re[k] - c_re);
      e_im = sat16(spectrum_im[k] - c_im);
      y_re = sat16(rnd(product(gain_applied[band][k], e_re), 8));
      y_im = sat16(rnd(product(gain_applied[band][k], e_im), 8));
      history_re[band][row][k] = y_re;
      history_im[band][row][k] = y_im;
      fft_re[k] = y_re;
      fft_im[k] = y_im;

      // Powers for the estimator
      result_out[band][queue][k] = product(y_re, y_re) + product(y_im, y_im);
      result_res[band][queue][k] = product(c_re, c_re) + product(c_im, c_im);

      // NLMS update
      if (adapt && !bypass) begin
        shift = 24 - longint'(msb(ref_power + 1024)) - max_of(mu, 8);
        for (int t = 0; t < TAPS; t++) begin
          v_re = product(e_re, ref_re[t]) + product(e_im, ref_im[t]);
          v_im = product(e_im, ref_re[t]) - product(e_re, ref_im[t]);
          if (shift >= 0) begin
            v_re = v_re <<< shift;
            v_im = v_im <<< shift;
          end else begin
            v_re = rnd(v_re, int'(-shift));
            v_im = rnd(v_im, int'(-shift));
          end
          weight_re[band][k][t] = sat32(weight_re[band][k][t] + v_re);
          weight_im[band][k][t] = sat32(weight_im[band][k][t] + v_im);
        end
      end
    end
  endtask

  task automatic synthesis(input int band, input longint frame);
    longint n;
    longint sum_re;
    longint sum_im;
    int     point;
    int     row;

    transform(1'b1);
    row = int'(frame & 7);
    /* verilator unroll_disable */
    for (int q = 0; q < 16; q++) begin
      synth_re[band][row][q] = fft_re[q];
      synth_im[band][row][q] = fft_im[q];
    end

    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      n = 8 * frame + 7 + longint'(i);
      point = int'(n & 15);
      sum_re = 0;
      sum_im = 0;
      for (int s = 0; s < 8; s++)
        if (frame >= longint'(s)) begin
          sum_re += product(proto[i + 8 * s], synth_re[band][int'((frame - longint'(s)) & 7)][point]);
          sum_im += product(proto[i + 8 * s], synth_im[band][int'((frame - longint'(s)) & 7)][point]);
        end
      output_re[band][row][i] = sat16(rnd(sum_re, 14));
      output_im[band][row][i] = sat16(rnd(sum_im, 14));
    end
    output_frame[band][row] = frame;
  endtask

  // ---------------------------------------------------------------------------
  // Canceller frame start (band cycle 96)

  task automatic cancel_frame_start();
    longint frame;
    bit     running;
    int     entry;
    int     queue;

    cancel_head = (cancel_head + 1) % 4;
    entry = cancel_head;
    cancel_start[entry] = cycle;

    /* verilator unroll_disable */
    for (int band = 0; band < 4; band++) begin
      frame = grid_frame - 1 - band_start_frame[band];
      running = band_released[band] && band_started[band] && frame >= 0;
      cancel_ran[entry][band] = running;

      // Settings written less than 64 cycles ahead apply from this frame or the next
      for (int write = 0; write < config_writes[band]; write++)
        if (running && config_changes[band][write] && config_last[band][write] > cycle - CONFIG_LEAD)
          flag_ambiguous($sformatf("band %0d setting written within 64 cycles of a canceller frame start", band));
      config_writes[band] = 0;

      for (int k = 0; k < 16; k++) gain_applied[band][k] = gain_sent[band][k];

      if (running) begin
        if (clear_pending[band])
          for (int k = 0; k < 16; k++)
            for (int t = 0; t < TAPS; t++) begin
              weight_re[band][k][t] = 0;
              weight_im[band][k][t] = 0;
            end
        queue = int'(grid_frame & 1);
        analysis(band, frame);
        canceller(band, frame, queue);
        synthesis(band, frame);
        result_active[band][queue] = 1'b1;
        result_base[band][queue] = cycle;
        result_next[band][queue] = 0;
        result_frame[band][queue] = grid_frame - 1;
      end
      clear_pending[band] = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Estimator

  // Take the results whose last beat reaches the estimator in this cycle
  task automatic take_results();
    longint capture_edge;
    longint frame;
    longint value;
    longint power;
    longint updated;
    int     k;
    int     parity;
    int     addr;
    int     band;
    int     queue;
    int     carrier;

    /* verilator unroll_disable */
    for (int slot_index = 0; slot_index < 8; slot_index++) begin
      band = slot_index / 2;
      queue = slot_index % 2;
      if (!result_active[band][queue]) continue;
      k = result_next[band][queue];
      if (cycle != result_base[band][queue] + 10 * k + 27) continue;
      capture_edge = result_base[band][queue] + 10 * k + 26;
      frame = result_frame[band][queue];
      parity = int'(frame & 1);
      if (k == 0) begin
        taken_frame[parity][band] = frame;
        taken_count[parity][band] = 0;
        for (int index = 0; index < 4; index++) begin
          taken_sum_out[parity][band][index] = 0;
          taken_sum_res[parity][band][index] = 0;
        end
      end

      // The carrier sums read the carrier map as each result is taken
      if (lane_cut_edge[band] > capture_edge) begin
        carrier = int'((carrier_map[band] >> (2 * k)) & 3);
        take_head = (take_head + 1) % 64;
        take_cycle[take_head] = cycle;
        take_subband[take_head] = 16 * band + k;
        take_frame[take_head] = frame;
        take_carrier[take_head] = carrier;
        for (int half = 0; half < 2; half++) begin
          addr = 2 * (16 * band + k) + half;
          power = (half == 1) ? result_res[band][queue][k] : result_out[band][queue][k];
          value = integrator_value(integrator[addr]);
          updated = value + (((power <<< 26) - value) >>> leak);
          if (half == 1) begin
            taken_sum_res[parity][band][carrier] += updated >> 16;
            take_res[take_head] = updated >> 16;
          end else begin
            taken_sum_out[parity][band][carrier] += updated >> 16;
            take_out[take_head] = updated >> 16;
          end
          integrator[addr] = integrator_word(updated);
          log_value(ADDR_INTEGRATOR + addr, cycle, cycle + INTEGRATOR_WRITE_SPAN, integrator[addr], bandd_care(band, CARE_ALL));
        end
        taken_count[parity][band]++;
        last_update_cycle = cycle;
      end

      result_next[band][queue] = k + 1;
      if (k == 15) result_active[band][queue] = 1'b0;
    end
  endtask

  // One carrier's evaluation from its sums, against its state from the previous one
  task automatic judge_carrier(input int carrier, input longint sum_out, input longint sum_res, input bit complete,
                               output longint count, output bit valid, output longint gain, output longint iso,
                               output longint rise);
    longint out16;
    longint res16;
    longint target;
    longint request;
    longint limited;
    int     band;

    band = carrier / 4;
    out16 = log16(sum_out);
    res16 = max_of(log16(sum_res), res_floor);
    iso = out16 - res16;

    if (band_event[band] || !complete) count = 0;
    else if (sum_out > 0 && out16 >= out_floor) count = min_of(carrier_count[carrier] + 1, 255);
    else count = 0;
    valid = complete && count >= valid_frames;

    request = sign_extend(req_gain[carrier], 12);
    if (!valid) begin
      limited = min_of(sign_extend(start_gain, 12), request);
    end else begin
      target = min_of(request, iso - margin);
      if (target < carrier_gain[carrier]) limited = target;
      else if (carrier_rise[carrier] == 15 && iso - margin >= carrier_gain[carrier] + 3 * step_size)
        limited = min_of(target, carrier_gain[carrier] + step_size);
      else limited = carrier_gain[carrier];
    end
    gain = max_of(-768, min_of(767, limited));

    // Rise counter: evaluations since the last rise, at most 15
    if (count == 0 || (valid && gain > carrier_gain[carrier])) rise = 0;
    else rise = min_of(carrier_rise[carrier] + 1, 15);
  endtask

  // Evaluation E(g) at band cycle 128 of grid frame g + 2
  task automatic evaluate(input longint frame);
    int     parity;
    int     carrier;
    int     band;
    longint care;
    longint count;
    bit     valid;
    longint gain;
    longint iso;
    longint rise;

    capture_head = (capture_head + 1) % 4;
    capture_time[capture_head] = cycle;

    parity = int'(frame & 1);
    for (band = 0; band < 4; band++)
      band_complete[band] = taken_frame[parity][band] == frame && taken_count[parity][band] == 16;

    // Carrier sums
    for (carrier = 0; carrier < 16; carrier++) begin
      carrier_sum_out[carrier] = 0;
      carrier_sum_res[carrier] = 0;
      iso_open[carrier] = 1'b0;
    end
    for (band = 0; band < 4; band++)
      if (band_complete[band])
        for (int index = 0; index < 4; index++) begin
          carrier_sum_out[4 * band + index] = taken_sum_out[parity][band][index];
          carrier_sum_res[4 * band + index] = taken_sum_res[parity][band][index];
        end

    // Isolation, validity and limiter. The outputs go through scalars because
    // Icarus writes a task output bound to an indexed array element elsewhere.
    /* verilator unroll_disable */
    for (carrier = 0; carrier < 16; carrier++) begin
      judge_carrier(carrier, carrier_sum_out[carrier], carrier_sum_res[carrier], band_complete[carrier / 4],
                    count, valid, gain, iso, rise);
      next_count[carrier] = count;
      next_rise[carrier] = rise;
      next_valid[carrier] = valid;
      next_gain[carrier] = gain;
      next_iso[carrier] = iso;
    end

    // Other places of a carrier map write among this frame's results
    check_map_splits(frame);

    /* verilator unroll_disable */
    for (carrier = 0; carrier < 16; carrier++) begin
      band = carrier / 4;
      carrier_count[carrier] = next_count[carrier];
      carrier_rise[carrier] = next_rise[carrier];
      carrier_valid[carrier] = next_valid[carrier];
      carrier_gain[carrier] = next_gain[carrier];

      care = bandd_care(band, CARE_ALL);
      log_value(ADDR_APPLIED_GAIN + carrier, cycle, cycle + RESULT_WRITE_SPAN,
                (lin_gain(carrier_gain[carrier]) << 16) | (carrier_gain[carrier] & 'hFFF), care);
      if (!band_complete[band] || iso_open[carrier]) care = care & ~('h1FFF);
      log_value(ADDR_ISOLATION + carrier, cycle, cycle + RESULT_WRITE_SPAN,
                (carrier_count[carrier] << 24) | (longint'(carrier_valid[carrier]) << 16) | (next_iso[carrier] & 'h1FFF), care);
    end

    // Gains for the canceller frames of the next grid frame
    for (band = 0; band < 4; band++) begin
      band_event[band] = 1'b0;
      for (int k = 0; k < 16; k++)
        gain_sent[band][k] = lin_gain(carrier_gain[4 * band + int'((carrier_map[band] >> (2 * k)) & 3)]);
    end
  endtask

  // A carrier map write performed at an unknown cycle among a frame's results
  // splits them at any of its results. Judge the band's carriers for every
  // split: a different count, validity or gain is ambiguous, a different iso
  // only leaves the read-back open.
  task automatic check_map_splits(input longint frame);
    longint sum_out [4];
    longint sum_res [4];
    longint split_count;
    bit     split_valid;
    longint split_gain;
    longint split_iso;
    longint split_rise;
    int     band;
    int     carrier;

    for (int write = 0; write < split_writes; write++) begin
      band = split_band[write];
      if (!band_complete[band]) continue;
      for (int split = 0; split < split_size[write]; split++) begin
        for (int index = 0; index < 4; index++) begin
          sum_out[index] = carrier_sum_out[4 * band + index];
          sum_res[index] = carrier_sum_res[4 * band + index];
        end
        for (int result = split; result < split_size[write]; result++)
          if (split_frame[write][result] == frame) begin
            sum_out[split_from[write][result]] -= split_out[write][result];
            sum_res[split_from[write][result]] -= split_res[write][result];
            sum_out[split_to[write][result]] += split_out[write][result];
            sum_res[split_to[write][result]] += split_res[write][result];
          end
        for (int index = 0; index < 4; index++) begin
          carrier = 4 * band + index;
          judge_carrier(carrier, sum_out[index], sum_res[index], 1'b1, split_count, split_valid, split_gain, split_iso,
                        split_rise);
          if (split_count != next_count[carrier] || split_valid != next_valid[carrier] || split_gain != next_gain[carrier])
            flag_ambiguous($sformatf("carrier map write among a frame's results changes carrier %0d's evaluation", carrier));
          if (split_iso != next_iso[carrier]) iso_open[carrier] = 1'b1;
        end
      end
    end

    // Drop the writes whose results are all evaluated
    for (int write = 0; write < split_writes; write++)
      if (split_last_frame[write] <= frame) begin
        for (int later = write; later + 1 < split_writes; later++) copy_split(later + 1, later);
        split_writes--;
        write--;
      end
  endtask

  // ---------------------------------------------------------------------------
  // Band D power sequencer

  task automatic bandd_release();
    clear_band(3);
    band_released[3] = 1'b1;
    band_ready[3] = cycle + PARTITION_READY;
    band_event[3] = 1'b1;
    /* verilator unroll_disable */
    for (int addr = 96; addr < 128; addr++) begin
      integrator[addr] = 0;
      log_value(ADDR_INTEGRATOR + addr, cycle, cycle + 40, 0, CARE_ALL);
    end
  endtask

  task automatic bandd_stop(input longint cut_edge);
    bandd_state = BANDD_OFF;
    bandd_armed = 1'b0;
    band_released[3] = 1'b0;
    lane_cut_edge[3] = min_of(lane_cut_edge[3], cut_edge);
  endtask

  // The loss reset clears the sequencer's outputs at once and records the loss
  task automatic bandd_loss();
    bandd_lost = 1'b1;
    bandd_loss_cycle = cycle;
    bandd_stop(cycle);
    log_bandd_status(cycle, cycle + 3, CARE_ALL);
    set_status_bit(3, 1'b0, cycle, cycle + STATUS_SPAN);
  endtask

  // Steps 1 and 2 and the loss path follow the sequencer's flops, so a change
  // reads back from the next cycle. Steps 3 and 4 are taken in the cycle that
  // BANDD_STATUS shows them.
  task automatic bandd_sequencer(input logic good, input logic good_low);
    logic seen;
    logic previous;

    // Synchronized pwr_d_good as read back
    if (good !== good_previous) begin
      good_synced = good;
      if (good) log_bandd_status(cycle + 1, cycle + 3, CARE_ALL);
      else log_bandd_status(cycle, cycle + 3, CARE_ALL);
    end
    good_previous = good;
    if (good) good_last_high = cycle;

    // Shift the two-stage synchronizer; the sequencer sees the sample of two edges ago
    seen = good_stage2;
    previous = good_stage1;
    good_stage2 = good_stage1;
    good_stage1 = good;

    // Armed since the last edge, a low pwr_d_good of any length is a loss
    if (bandd_armed && good_low) begin
      bandd_loss();
      return;
    end

    case (bandd_state)
      BANDD_WAIT:
        if (seen) begin
          bandd_state = BANDD_CLOCK;
          bandd_clock_edge = cycle;
          log_bandd_status(cycle + 1, cycle + 3, CARE_ALL);
        end
      BANDD_CLOCK:
        if (!bandd_armed) begin
          if (!seen) begin
            // Back to step 1 after one or two clock cycles in reset
            bandd_state = BANDD_WAIT;
            log_bandd_status(cycle + 1, cycle + 3, CARE_ALL);
          end else if (cycle == bandd_clock_edge + 2) begin
            // Arm; a low sample since step 2 began acts at once
            bandd_armed = 1'b1;
            if (!previous || !good) bandd_loss();
          end
        end else if (cycle == bandd_clock_edge + 1 + BANDD_RESET_CYCLES) begin
          bandd_state = BANDD_CLEARING;
          bandd_release();
          log_bandd_status(cycle, cycle + 3, CARE_ALL);
        end
      BANDD_CLEARING:
        if (cycle == bandd_clock_edge + 1 + BANDD_RESET_CYCLES + BANDD_CLEAR_CYCLES) begin
          bandd_state = BANDD_ON;
          lane_cut_edge[3] = NEVER;
          log_bandd_status(cycle, cycle + 3, CARE_ALL);
          set_status_bit(3, 1'b1, cycle, cycle + STATUS_SPAN);
        end
      default: ;
    endcase
  endtask

  task automatic bandd_request(input longint request, input longint lower, input longint last);
    bit loss_in_window;
    loss_in_window = bandd_state == BANDD_OFF && bandd_lost && bandd_loss_cycle >= lower;

    if (request[1]) begin
      if (bandd_state == BANDD_OFF && !loss_in_window) return;

      // Results cut at a cycle inside the access leave band D's estimator values open
      if (band_started[3]) begin
        bandd_wild_until = last + BANDD_WILD_SPAN;
        for (int addr = 96; addr < 128; addr++) log_value(ADDR_INTEGRATOR + addr, lower, last + 1, 0, 0);
        for (int carrier = 12; carrier < 16; carrier++) begin
          log_value(ADDR_APPLIED_GAIN + carrier, lower, last + 1, 0, 0);
          log_value(ADDR_ISOLATION + carrier, lower, last + 1, 0, 0);
        end
      end

      // A pwr_d_good fall inside the access may be the board following pwr_d_en
      if (loss_in_window) bandd_lost = 1'b0;
      bandd_stop(last + 2);
      pwr_unknown_until = last + 5;
      log_bandd_status(lower, last + 6, loss_in_window ? (CARE_ALL & ~('h8)) : CARE_ALL);
      set_status_bit(3, 1'b0, lower, last + STATUS_SPAN);
    end else if (request[0] && loss_in_window) begin
      // The request is ignored while the loss reset is asserted, and taken after it
      flag_ambiguous("POWER_UP written while a loss of pwr_d_good was taken");
    end else if (request[0] && bandd_state == BANDD_OFF) begin
      if (good_last_high >= lower)
        flag_ambiguous("pwr_d_good high during a POWER_UP access, band D start cannot be determined");
      bandd_state = BANDD_WAIT;
      bandd_lost = 1'b0;
      pwr_unknown_until = last + 5;
      log_bandd_status(lower, last + 1, CARE_ALL);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sample sequencer

  task automatic delay_pulses(input longint first_window, input longint delay);
    int entry;
    for (int index = 0; index < pulse_count; index++) begin
      entry = (pulse_head + index) % 32;
      if (8 * pulse_frame[entry] + longint'(pulse_slot[entry]) >= first_window) pulse_time[entry] += delay;
    end
  endtask

  task automatic push_pulse();
    int entry;
    entry = (pulse_head + pulse_count) % 32;
    pulse_time[entry] = window_start + OUT_LATENCY;
    pulse_frame[entry] = grid_frame;
    pulse_slot[entry] = slot;
    pulse_count++;
  endtask

  task automatic accept_sample(input longint offset, input logic [55:0] in_re, input logic [55:0] in_im);
    window_taken = 1'b1;
    for (int band = 0; band < 4; band++) begin
      window_re[band] = sign_extend(longint'(in_re[14 * band +: 14]), 14);
      window_im[band] = sign_extend(longint'(in_im[14 * band +: 14]), 14);
    end

    if (offset == 0) begin
      relock_pending = 1'b0;
    end else if (last_offset_valid && last_offset == offset) begin
      if (gap_since_last) flag_ambiguous("off-grid samples at one window cycle separated by an empty window");
      relock_pending = 1'b1;
      relock_offset = offset;
    end else if (relock_pending && offset != relock_offset) begin
      flag_ambiguous("off-grid sample at another window cycle while a relock is pending");
    end
    last_offset_valid = 1'b1;
    last_offset = offset;
    gap_since_last = 1'b0;
  endtask

  // Last window cycle whose sample still reaches the partitions in time
  function automatic longint delivery_offset();
    longint length;
    length = window_length;
    if (slot == 7 && window_length == 20 && relock_pending) length = 20 + relock_offset;
    return min_of(LATEST_SAMPLE, length - 1);
  endfunction

  task automatic close_window();
    int index;
    if (!window_taken)
      for (int band = 0; band < 4; band++) begin
        window_re[band] = 0;
        window_im[band] = 0;
      end
    index = int'((8 * grid_frame + longint'(slot)) & 127);
    for (int band = 0; band < 4; band++) begin
      grid_re[band][index] = window_re[band];
      grid_im[band][index] = window_im[band];
    end

    if (slot == 7) begin
      grid_frame++;
      slot = 0;
      frame_start[int'(grid_frame & 63)] = cycle;
    end else begin
      slot++;
    end
    window_start = cycle;
    window_length = 20;
    window_taken = 1'b0;
    push_pulse();
  endtask

  task automatic sample_sequencer(input logic in_valid, input logic [55:0] in_re, input logic [55:0] in_im);
    if (!grid_locked) begin
      if (in_valid !== 1'b1) return;
      if (cycle < release_cycle + GRID_UNSURE)
        flag_ambiguous("first in_valid too close to the core reset release to place the grid");
      grid_locked = 1'b1;
      grid_frame = 0;
      slot = 0;
      window_start = cycle;
      window_length = 20;
      frame_start[0] = cycle;
      last_offset_valid = 1'b0;
      gap_since_last = 1'b0;
      relock_pending = 1'b0;
      push_pulse();
      accept_sample(0, in_re, in_im);
      set_status_bit(4, 1'b1, cycle, cycle + STATUS_SPAN);
      return;
    end

    // A pending relock lengthens the last window of the frame and delays the
    // output slots of the windows whose band frames it moves
    if (slot == 7 && window_length == 20 && cycle == window_start + 20 && relock_pending) begin
      window_length = 20 + relock_offset;
      counter_event(2, cycle, relock_offset + COUNTER_SPAN);
      relock_pending = 1'b0;
      last_offset_valid = 1'b0;
      delay_pulses(8 * grid_frame - 9, relock_offset);
    end
    if (cycle == window_start + window_length) close_window();

    // Take the window's first sample up to its delivery, drop the rest
    if (in_valid === 1'b1) begin
      if (!window_taken && cycle - window_start <= delivery_offset()) accept_sample(cycle - window_start, in_re, in_im);
      else counter_event(1, cycle, COUNTER_SPAN);
    end

    // Count an empty window at its delivery
    if (!window_taken && cycle == window_start + delivery_offset()) begin
      counter_event(0, cycle, COUNTER_SPAN);
      gap_since_last = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Band frame events

  task automatic frame_events();
    longint offset;
    if (!grid_locked) return;
    offset = cycle - frame_start_of(grid_frame);

    if (offset == T_IN)
      for (int band = 0; band < 4; band++)
        if (band_released[band] && !band_started[band] && cycle >= band_ready[band]) begin
          band_started[band] = 1'b1;
          band_start_frame[band] = grid_frame;
        end

    if (offset == CANCEL_OFFSET) cancel_frame_start();
    if (offset == CAPTURE_OFFSET) evaluate(grid_frame - 2);
  endtask

  // ---------------------------------------------------------------------------
  // Output port register

  task automatic present_slot(input longint frame, input int slot_index);
    longint n;
    longint data_frame;
    int     output_index;
    longint shown;
    int     row;
    /* verilator unroll_disable */
    for (int band = 0; band < 4; band++) begin
      if (mute[band] || !band_started[band] || cycle - (T_OUT - 1) >= lane_cut_edge[band]) continue;
      n = 8 * (frame - band_start_frame[band]) + longint'(slot_index);
      if (n < 7) continue;
      data_frame = (n - 7) >> 3;
      output_index = int'((n - 7) & 7);
      row = int'(data_frame & 7);
      if (output_frame[band][row] != data_frame) continue;
      if (band_start_frame[band] + data_frame + 3 > grid_frame) continue;
      shown = frame_start_of(band_start_frame[band] + data_frame + 3) + OUTPUT_OFFSET + longint'(20 * output_index);
      if (shown != cycle) continue;
      out_re[16 * band +: 16] = output_re[band][row][output_index][15:0];
      out_im[16 * band +: 16] = output_im[band][row][output_index][15:0];
    end
  endtask

  task automatic output_register();
    if (pulse_count == 0 || pulse_time[pulse_head] != cycle) return;
    out_valid = 1'b1;
    present_slot(pulse_frame[pulse_head], pulse_slot[pulse_head]);
    pulse_head = (pulse_head + 1) % 32;
    pulse_count--;
  endtask

  // ---------------------------------------------------------------------------
  // Testbench interface

  initial begin
    cycle = 0;
    ambiguous = 1'b0;
    out_valid = 1'b0;
    out_re = '0;
    out_im = '0;
    pwr_d_en = 1'b0;
    pwr_d_en_known = 1'b1;
    good_previous = 1'b0;
    good_synced = 1'b0;
    good_last_high = -NEVER;
    load_tables();
    core_reset();
  end

  task automatic step(input logic rst_n, input logic in_valid,
                      input logic [55:0] in_re,
                      input logic [55:0] in_im,
                      input logic pwr_d_good,
                      input logic pwr_d_good_low);
    if (!tables_loaded) load_tables();
    cycle = cycle + 1;
    out_valid = 1'b0;
    out_re = '0;
    out_im = '0;

    if (rst_n !== 1'b1) begin
      if (!in_reset) core_reset();
      good_previous = pwr_d_good;
      good_synced = pwr_d_good;
      good_stage1 = 1'b0;
      good_stage2 = 1'b0;
      if (pwr_d_good) good_last_high = cycle;
      pwr_d_en = 1'b0;
      pwr_d_en_known = 1'b1;
      return;
    end
    if (in_reset) reset_release();

    status_events();
    take_results();
    bandd_sequencer(pwr_d_good, pwr_d_good_low);
    sample_sequencer(in_valid, in_re, in_im);
    frame_events();
    output_register();

    pwr_d_en = bandd_state != BANDD_OFF;
    pwr_d_en_known = cycle > pwr_unknown_until;
  endtask

  task automatic copy_split(input int source, input int target);
    split_band[target] = split_band[source];
    split_size[target] = split_size[source];
    split_last_frame[target] = split_last_frame[source];
    for (int result = 0; result < SPLIT_RESULTS; result++) begin
      split_frame[target][result] = split_frame[source][result];
      split_from[target][result] = split_from[source][result];
      split_to[target][result] = split_to[source][result];
      split_out[target][result] = split_out[source][result];
      split_res[target][result] = split_res[source][result];
    end
  endtask

  // Keep the results of the band taken during a carrier map write whose carrier
  // the write changes; the model has summed them with the old map.
  task automatic note_map_write(input int band, input longint map, input longint lower, input longint last);
    int entry;
    int size;
    int moved;
    if (split_writes == SPLIT_WRITES) begin
      flag_ambiguous("too many carrier map writes among results to follow");
      return;
    end
    size = 0;
    for (int age = 63; age >= 0; age--) begin
      entry = (take_head + 64 - age) % 64;
      if (take_cycle[entry] < lower - INTEGRATOR_WRITE_SPAN || take_cycle[entry] > last) continue;
      if (take_subband[entry] / 16 != band) continue;
      moved = int'((map >> (2 * (take_subband[entry] % 16))) & 3);
      if (moved == take_carrier[entry]) continue;
      if (size == SPLIT_RESULTS) begin
        flag_ambiguous("carrier map write spans too many results to follow");
        return;
      end
      split_frame[split_writes][size] = take_frame[entry];
      split_from[split_writes][size] = take_carrier[entry];
      split_to[split_writes][size] = moved;
      split_out[split_writes][size] = take_out[entry];
      split_res[split_writes][size] = take_res[entry];
      size++;
    end
    if (size == 0) return;
    split_band[split_writes] = band;
    split_size[split_writes] = size;
    split_last_frame[split_writes] = split_frame[split_writes][size - 1];
    split_writes++;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data, input longint first, input longint last);
    longint lower;
    longint value;
    longint previous;
    int     band;
    int     index;

    lower = access_floor(first, last);
    value = longint'(data);
    index = int'(addr);

    if (index == ADDR_MUTE) begin
      previous = longint'(mute);
      mute = value[3:0];
      log_value(index, lower, last + 1, value & 15, CARE_ALL);
      for (band = 0; band < 4; band++)
        if (previous[band] && !mute[band]) begin
          if (capture_inside(lower, last)) flag_ambiguous("unmute written across a limiter capture");
          band_event[band] = 1'b1;
        end

    end else if (index == ADDR_WEIGHT_CLEAR) begin
      for (band = 0; band < 4; band++)
        if (value[band] && !(band == 3 && !band_released[3])) begin
          for (int entry = 0; entry < 4; entry++)
            if (cancel_start[entry] > lower && cancel_start[entry] <= last && cancel_ran[entry][band])
              flag_ambiguous($sformatf("band %0d weight clear written across a canceller frame start", band));
          if (capture_inside(lower, last)) flag_ambiguous("weight clear written across a limiter capture");
          if (config_writes[band] < 8) begin
            config_last[band][config_writes[band]] = last;
            config_changes[band][config_writes[band]] = 1'b1;
            config_writes[band]++;
          end
          clear_pending[band] = 1'b1;
          band_event[band] = 1'b1;
        end

    end else if (index == ADDR_BANDD_CTRL) begin
      bandd_request(value, lower, last);

    end else if (index == ADDR_LEAK) begin
      if ((value & 15) != leak && last_update_cycle >= lower - INTEGRATOR_WRITE_SPAN)
        flag_ambiguous("LEAK changed while results were being integrated");
      leak = value & 15;
      log_value(index, lower, last + 1, leak, CARE_ALL);

    end else if (index >= ADDR_MARGIN && index <= ADDR_VALID_FRAMES
                 || index >= ADDR_CARRIER_MAP && index < ADDR_CARRIER_MAP + 4
                 || index >= ADDR_REQ_GAIN && index < ADDR_REQ_GAIN + 16) begin
      if (index == ADDR_MARGIN) previous = margin;
      else if (index == ADDR_START_GAIN) previous = start_gain;
      else if (index == ADDR_STEP) previous = step_size;
      else if (index == ADDR_OUT_FLOOR) previous = out_floor;
      else if (index == ADDR_RES_FLOOR) previous = res_floor;
      else if (index == ADDR_VALID_FRAMES) previous = valid_frames;
      else if (index < ADDR_REQ_GAIN) previous = carrier_map[index - ADDR_CARRIER_MAP];
      else previous = req_gain[index - ADDR_REQ_GAIN];

      if (index == ADDR_MARGIN) value = value & 'h3FF;
      else if (index == ADDR_STEP || index == ADDR_VALID_FRAMES) value = value & 'hFF;
      else if (index < ADDR_CARRIER_MAP) value = value & 'hFFF;
      else if (index >= ADDR_REQ_GAIN) value = value & 'hFFF;

      if (value != previous && capture_inside(lower, last))
        flag_ambiguous($sformatf("limiter register 0x%02h written across its capture", index));
      if (index >= ADDR_CARRIER_MAP && index < ADDR_CARRIER_MAP + 4) note_map_write(index - ADDR_CARRIER_MAP, value, lower, last);

      if (index == ADDR_MARGIN) margin = value;
      else if (index == ADDR_START_GAIN) start_gain = value;
      else if (index == ADDR_STEP) step_size = value;
      else if (index == ADDR_OUT_FLOOR) out_floor = value;
      else if (index == ADDR_RES_FLOOR) res_floor = value;
      else if (index == ADDR_VALID_FRAMES) valid_frames = value;
      else if (index < ADDR_REQ_GAIN) carrier_map[index - ADDR_CARRIER_MAP] = value;
      else req_gain[index - ADDR_REQ_GAIN] = value;
      log_value(index, lower, last + 1, value, CARE_ALL);

    end else if (index == ADDR_SMP_CLEAR) begin
      // The clear wins over events counted in its own cycle
      for (int counter = 0; counter < 3; counter++) begin
        counter_low[counter] = 0;
        counter_high[counter] = 0;
        for (int entry = 0; entry < 64; entry++)
          if (counter_stamp[counter][entry] > lower - COUNTER_SPAN && counter_stamp[counter][entry] <= last)
            counter_high[counter]++;
        counter_high[counter] = min_of(counter_high[counter], 65535);
        log_range(ADDR_SMP_EMPTY + counter, lower, last + 1, 0, counter_high[counter], CARE_ALL);
      end

    end else if (index >= ADDR_BAND_CFG && index < ADDR_BAND_CFG + 4) begin
      band = index - ADDR_BAND_CFG;
      value = value & 'h3FF;
      previous = band_config[band];
      if (value != previous) begin
        for (int entry = 0; entry < 4; entry++)
          if (cancel_start[entry] > lower && cancel_start[entry] <= last && cancel_ran[entry][band])
            flag_ambiguous($sformatf("band %0d setting written across a canceller frame start", band));
        if (config_writes[band] < 8) begin
          config_last[band][config_writes[band]] = last;
          config_changes[band][config_writes[band]] = 1'b1;
          config_writes[band]++;
        end
        if (value[9] != previous[9]) begin
          if (capture_inside(lower, last)) flag_ambiguous("bypass change written across a limiter capture");
          band_event[band] = 1'b1;
        end
      end
      band_config[band] = value;
      log_value(index, lower, last + 1, value, CARE_ALL);
    end
  endtask

  function automatic logic reg_read_ok(input logic [7:0] addr, input logic [31:0] data, input longint first, input longint last);
    longint lower;
    longint value;
    longint superseded;
    int     index;
    int     entry;
    logic   match;

    index = int'(addr);
    value = longint'(data);
    lower = access_floor(first, last);
    superseded = NEVER;
    entry = log_head[index];
    for (int age = 0; age < log_count[index]; age++) begin
      if (log_low[index][entry] == log_high[index][entry])
        match = ((value ^ log_low[index][entry]) & log_care[index][entry]) == 0;
      else
        match = value >= log_low[index][entry] && value <= log_high[index][entry];
      if (match && log_from[index][entry] <= last && superseded > lower) return 1'b1;
      superseded = min_of(superseded, log_sure[index][entry]);
      entry = (entry + LOG_DEPTH - 1) % LOG_DEPTH;
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] reg_value(input logic [7:0] addr);
    return log_low[addr][log_head[addr]][31:0];
  endfunction

endmodule
