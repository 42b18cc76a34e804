// Retezat-SFC top-level testbench

`timescale 1ns/1ps

module retezat_sfc_tb;

  // Register map
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_STATUS       = 8'h01;
  localparam logic [7:0] ADDR_MUTE         = 8'h02;
  localparam logic [7:0] ADDR_WEIGHT_CLEAR = 8'h03;
  localparam logic [7:0] ADDR_BANDD_CTRL   = 8'h04;
  localparam logic [7:0] ADDR_BANDD_STATUS = 8'h05;
  localparam logic [7:0] ADDR_LEAK         = 8'h06;
  localparam logic [7:0] ADDR_MARGIN       = 8'h07;
  localparam logic [7:0] ADDR_START_GAIN   = 8'h08;
  localparam logic [7:0] ADDR_STEP         = 8'h09;
  localparam logic [7:0] ADDR_OUT_FLOOR    = 8'h0A;
  localparam logic [7:0] ADDR_RES_FLOOR    = 8'h0B;
  localparam logic [7:0] ADDR_VALID_FRAMES = 8'h0C;
  localparam logic [7:0] ADDR_SMP_CLEAR    = 8'h0D;
  localparam logic [7:0] ADDR_SMP_EMPTY    = 8'h0E;
  localparam logic [7:0] ADDR_SMP_DROPPED  = 8'h0F;
  localparam logic [7:0] ADDR_SMP_RELOCKS  = 8'h10;
  localparam logic [7:0] ADDR_BAND_CFG     = 8'h18;
  localparam logic [7:0] ADDR_CARRIER_MAP  = 8'h1C;
  localparam logic [7:0] ADDR_REQ_GAIN     = 8'h20;
  localparam logic [7:0] ADDR_APPLIED_GAIN = 8'h30;
  localparam logic [7:0] ADDR_ISOLATION    = 8'h40;
  localparam logic [7:0] ADDR_INTEGRATOR   = 8'h80;

  // Band settings: mu, d, adapt, bypass
  localparam logic [31:0] CFG_RESET  = 32'h1AA;
  localparam logic [31:0] CFG_ADAPT  = 32'h1A8;
  localparam logic [31:0] CFG_NEAR   = 32'h118;
  localparam logic [31:0] CFG_BYPASS = 32'h3AA;

  // Grid timing in clk cycles from the capture of a frame's first sample
  localparam int SLOT = 20;
  localparam int FRAME = 160;
  localparam int BAND_CYCLE_0 = 22;
  // A core reset released after the edge of grid phase p reaches the partitions' band cycle counters as if they
  // had counted on to band cycle p - BAND_CYCLE_0 + RESET_TO_BAND (the synchronizer, and each partition's reset
  // stage, which releases a cycle after its rst_n)
  localparam int RESET_TO_BAND = 4;
  localparam int CANCELLER_START = 118;
  localparam int LIMITER_CAPTURE = 150;
  localparam int LATENCY_CYCLES = 82 * SLOT;

  // Write placement: after the limiter capture and ending well before the
  // 64-cycle zone ahead of the next canceller frame start
  localparam int SAFE_OPEN = 152;
  localparam int SAFE_CLOSE = FRAME + CANCELLER_START - 64 - 8;

  string band_name [4] = '{"A", "B", "C", "D"};

  // Clocks
  real  clk_period_ns = 7.142;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Give reg_clk an odd phase against clk
  initial begin
    #13.3;
    forever #25.0 reg_clk = ~reg_clk;
  end

  // Ports
  logic             rst_n = 1'b0;
  logic             reg_rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic [3:0][13:0] in_re = '0;
  logic [3:0][13:0] in_im = '0;
  logic             out_valid;
  logic [3:0][15:0] out_re;
  logic [3:0][15:0] out_im;
  logic             reg_req = 1'b0;
  logic             reg_we = 1'b0;
  logic [7:0]       reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic             pwr_d_good = 1'b0;
  logic             pwr_d_en;
  logic [19:0]      scan_out;

  retezat_sfc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_a_re    (in_re[0]),
    .in_a_im    (in_im[0]),
    .in_b_re    (in_re[1]),
    .in_b_im    (in_im[1]),
    .in_c_re    (in_re[2]),
    .in_c_im    (in_im[2]),
    .in_d_re    (in_re[3]),
    .in_d_im    (in_im[3]),
    .out_valid  (out_valid),
    .out_a_re   (out_re[0]),
    .out_a_im   (out_im[0]),
    .out_b_re   (out_re[1]),
    .out_b_im   (out_im[1]),
    .out_c_re   (out_re[2]),
    .out_c_im   (out_im[2]),
    .out_d_re   (out_re[3]),
    .out_d_im   (out_im[3]),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .pwr_d_good (pwr_d_good),
    .pwr_d_en   (pwr_d_en),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  sfc_model model ();

  // Step the model with the inputs as the design samples them. The model also
  // learns of a pwr_d_good drop between two edges, which only the loss path sees.
  bit good_low = 1'b0;

  always @(negedge pwr_d_good) good_low = 1'b1;

  always @(posedge clk) begin
    model.step(rst_n, in_valid, in_re, in_im, pwr_d_good, good_low || pwr_d_good !== 1'b1);
    good_low = pwr_d_good !== 1'b1;
  end

  // Run state
  string  test_name = "workload";
  int     seed = 1;
  int     errors = 0;
  int     mismatches = 0;
  int     mismatch_lines = 10;
  bit     check_on = 1'b0;
  bit     ambiguous_reported = 1'b0;
  longint watchdog_cycles = 200000;
  bit     en_hold = 1'b0;
  longint en_hold_until = -1;
  bit     lane_hold [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  longint lane_zero_until [4] = '{-1, -1, -1, -1};
  longint lane_skip_until [4] = '{-1, -1, -1, -1};
  bit     lane_skip [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit     schedule_watch = 1'b0;
  int     schedule_frames = 0;
  int     schedule_misses = 0;

  task automatic note(input string text);
    $display("[%0d] %s", model.cycle, text);
  endtask

  task automatic fail(input string text);
    errors++;
    $display("[%0d] ERROR: %s", model.cycle, text);
  endtask

  // Stimulus generator (xorshift64*), own so that runs repeat on every simulator
  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random32();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return 32'((rng_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic int saturate(input int value, input int bits);
    int top;
    top = (1 << (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  // Sample source settings
  bit          source_on = 1'b0;
  int          source_count = 0;
  int          source_period = SLOT;
  bit          skip_next = 1'b0;
  bit          double_next = 1'b0;
  bit          impulse_next = 1'b0;
  int          noise_peak [4] = '{0, 0, 0, 0};
  int          coupling_shift [4] = '{0, 0, 0, 0};
  int          coupling_delay = 3;
  int          tone_peak [4] = '{0, 0, 0, 0};
  int          tone_bin [4] = '{0, 0, 0, 0};
  longint      samples_sent = 0;
  longint      impulse_cycle = -1;
  longint      grid_origin = -1;
  int          source_gaps [$];

  // Output history for the coupling path
  int          out_history_re [4][16];
  int          out_history_im [4][16];
  int          out_count = 0;

  // Recent input captures and output slots, for the relock checks
  localparam int HISTORY = 64;
  longint      capture_cycle [HISTORY];
  longint      slot_cycle [HISTORY];
  logic [3:0]  slot_shown [HISTORY];

  // Output observation
  bit          latency_watch = 1'b0;
  longint      peak_power [4];
  longint      peak_cycle [4];
  bit          rate_watch = 1'b0;
  longint      rate_first = -1;
  longint      rate_last = -1;
  longint      rate_count = 0;
  longint      lane_nonzero [4] = '{0, 0, 0, 0};
  longint      lane_full_scale [4] = '{0, 0, 0, 0};
  bit          lane_d_off_check = 1'b0;

  // Board supply of band D
  int          supply_up_delay = 37;
  int          supply_down_delay = 5;
  bit          supply_fault = 1'b0;
  bit          supply_manual = 1'b0;
  int          en_high_cycles = 0;
  int          en_low_cycles = 0;

  function automatic int coupled(input int band, input bit imaginary);
    int value;
    int shift;
    shift = coupling_shift[band];
    if (shift == 0) return 0;
    value = imaginary ? out_history_im[band][(out_count - 1 - coupling_delay) & 15]
                      : out_history_re[band][(out_count - 1 - coupling_delay) & 15];
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  task automatic emit_sample();
    int  re;
    int  im;
    real angle;
    in_valid = 1'b1;
    for (int b = 0; b < 4; b++) begin
      re = coupled(b, 1'b0);
      im = coupled(b, 1'b1);
      if (tone_peak[b] > 0) begin
        angle = 2.0 * 3.14159265358979 * real'(tone_bin[b] * (samples_sent % 16)) / 16.0;
        re += int'($floor(real'(tone_peak[b]) * $cos(angle) + 0.5));
        im += int'($floor(real'(tone_peak[b]) * $sin(angle) + 0.5));
      end
      if (noise_peak[b] > 0) begin
        re += random_range(-noise_peak[b], noise_peak[b] - 1);
        im += random_range(-noise_peak[b], noise_peak[b] - 1);
      end
      if (impulse_next) begin
        re += 4096;
        im -= 2048;
      end
      in_re[b] = 14'(saturate(re, 14));
      in_im[b] = 14'(saturate(im, 14));
    end
    if (impulse_next) begin
      impulse_next = 1'b0;
      impulse_cycle = model.cycle + 1;
    end
    capture_cycle[samples_sent % HISTORY] = model.cycle + 1;
    samples_sent++;
  endtask

  // Compare, observe, then drive, once per cycle at the falling clk edge
  always @(negedge clk) begin
    if (check_on) compare_ports();
    if (model.ambiguous && !ambiguous_reported) begin
      ambiguous_reported = 1'b1;
      fail("the reference model reports an ambiguous case (see its MODEL AMBIGUOUS line)");
    end
    observe_outputs();
    drive_supply();
    drive_source();
  end

  task automatic compare_ports();
    logic [15:0] expected_re;
    logic [15:0] expected_im;
    bit          slot;
    if (out_valid !== model.out_valid) begin
      mismatch($sformatf("out_valid expected %0b got %0b", model.out_valid, out_valid));
    end
    if (model.pwr_d_en_known && !en_hold && model.cycle > en_hold_until && pwr_d_en !== model.pwr_d_en) begin
      mismatch($sformatf("pwr_d_en expected %0b got %0b", model.pwr_d_en, pwr_d_en));
    end

    // Compare the lanes in the slots only, because they are valid-only streams
    slot = out_valid === 1'b1 || model.out_valid === 1'b1;
    for (int b = 0; b < 4 && slot; b++) begin
      expected_re = model.out_re[16 * b +: 16];
      expected_im = model.out_im[16 * b +: 16];
      if (lane_skip[b] || model.cycle <= lane_skip_until[b]) continue;
      if ((out_re[b] !== expected_re || out_im[b] !== expected_im)
          && !(lane_may_be_zero(b) && out_re[b] === 16'd0 && out_im[b] === 16'd0)) begin
        mismatch($sformatf("band %s expected (%0d, %0d) got (%0d, %0d)", band_name[b],
                           $signed(expected_re), $signed(expected_im), $signed(out_re[b]), $signed(out_im[b])));
      end
    end
    if (slot && lane_d_off_check && (out_re[3] !== 16'd0 || out_im[3] !== 16'd0)) begin
      fail($sformatf("band D lane shows (%0d, %0d) while band D is off", $signed(out_re[3]), $signed(out_im[3])));
    end
  endtask

  // A lane that a register write switches at an unknown cycle may show 0 early
  function automatic bit lane_may_be_zero(input int band);
    return lane_hold[band] || model.cycle <= lane_zero_until[band];
  endfunction

  task automatic mismatch(input string text);
    mismatches++;
    if (mismatches <= mismatch_lines) $display("[%0d] MISMATCH %s", model.cycle, text);
    if (mismatches == mismatch_lines) $display("[%0d] further mismatches are counted, not printed", model.cycle);
  endtask

  task automatic observe_outputs();
    longint power;
    if (out_valid !== 1'b1) return;
    slot_cycle[out_count % HISTORY] = model.cycle;
    for (int b = 0; b < 4; b++) begin
      slot_shown[out_count % HISTORY][b] = out_re[b] != 0 || out_im[b] != 0;
      out_history_re[b][out_count & 15] = int'($signed(out_re[b]));
      out_history_im[b][out_count & 15] = int'($signed(out_im[b]));
      if (out_re[b] != 0 || out_im[b] != 0) lane_nonzero[b]++;
      if (out_re[b] == 16'h7FFF || out_re[b] == 16'h8000 || out_im[b] == 16'h7FFF || out_im[b] == 16'h8000)
        lane_full_scale[b]++;
      if (latency_watch) begin
        power = longint'($signed(out_re[b])) * longint'($signed(out_re[b]))
              + longint'($signed(out_im[b])) * longint'($signed(out_im[b]));
        if (power > peak_power[b]) begin
          peak_power[b] = power;
          peak_cycle[b] = model.cycle;
        end
      end
    end
    out_count++;
    if (rate_watch) begin
      if (rate_first < 0) rate_first = model.cycle;
      rate_last = model.cycle;
      rate_count++;
    end
  endtask

  task automatic drive_supply();
    if (pwr_d_en === 1'b1) begin
      en_high_cycles++;
      en_low_cycles = 0;
    end else begin
      en_low_cycles++;
      en_high_cycles = 0;
    end
    if (supply_manual) return;
    if (supply_fault) pwr_d_good = 1'b0;
    else if (en_high_cycles >= supply_up_delay) pwr_d_good = 1'b1;
    else if (en_low_cycles >= supply_down_delay) pwr_d_good = 1'b0;
  endtask

  task automatic drive_source();
    in_valid = 1'b0;
    if (!source_on) return;
    if (source_count == 0) begin
      if (skip_next) skip_next = 1'b0;
      else emit_sample();
    end else if (source_count == 9 && double_next) begin
      double_next = 1'b0;
      emit_sample();
    end
    source_count++;
    if (source_count >= source_period) begin
      source_count = 0;
      source_period = source_gaps.size() > 0 ? source_gaps.pop_front() : SLOT;
    end
  endtask

  // Grid phase of the next clk edge, in cycles from a frame's first capture. After a reset the grid starts
  // where the reference model locks it, on the first sample it takes; a run that moves in_valid moves the origin.
  function automatic void take_origin();
    if (grid_origin < 0 && model.grid_locked) grid_origin = model.frame_start[0];
  endfunction

  function automatic int phase_next();
    take_origin();
    if (grid_origin < 0) return -1;
    return int'((model.cycle + 1 - grid_origin) % FRAME);
  endfunction

  function automatic int phase_of(input longint cycle);
    take_origin();
    return int'(((cycle - grid_origin) % FRAME + FRAME) % FRAME);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_frames(input int count);
    wait_cycles(count * FRAME);
  endtask

  task automatic wait_phase(input int phase);
    int guard = 0;
    do begin
      @(negedge clk);
      guard++;
      if (guard > 4 * FRAME) begin
        fail($sformatf("grid phase %0d not reached (grid not locked)", phase));
        return;
      end
    end while (phase_next() != phase);
  endtask

  // Register port master: drive and sample at the falling reg_clk edge
  int      reg_duration_max = 0;
  longint  core_release_cycle = 0;
  longint  reg_first;
  longint  reg_last;

  task automatic port_raise(input logic we, input logic [7:0] addr, input logic [31:0] data);
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_first = model.cycle + 1;
  endtask

  task automatic port_wait_ack(output logic [31:0] data);
    int guard = 0;
    do begin
      @(negedge reg_clk);
      guard++;
      if (guard > 600) begin
        fail($sformatf("no reg_ack for address 0x%02h", reg_addr));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    reg_last = model.cycle;
  endtask

  task automatic port_lower();
    int guard = 0;
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
      guard++;
      if (guard > 600) begin
        fail("reg_ack stays high after reg_req fell");
        finish_run();
      end
    end while (reg_ack !== 1'b0);
  endtask

  // Hold the pwr_d_en and lane comparisons that a write in flight can change,
  // because the model learns of a write only when it has completed
  task automatic port_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic [3:0]  mute_change;
    bit          power_request;
    power_request = addr == ADDR_BANDD_CTRL;
    mute_change = addr == ADDR_MUTE ? data[3:0] ^ model.reg_value(ADDR_MUTE) : 4'b0;
    if (power_request) begin
      en_hold = 1'b1;
      lane_hold[3] = data[1];
    end
    for (int b = 0; b < 4; b++) lane_skip[b] = mute_change[b];
    port_raise(1'b1, addr, data);
    port_wait_ack(unused);
    model.reg_write(addr, data, reg_first, reg_last);
    if (power_request) begin
      en_hold = 1'b0;
      en_hold_until = model.cycle;
      lane_hold[3] = 1'b0;
      if (data[1]) lane_zero_until[3] = reg_last + 32;
    end
    for (int b = 0; b < 4; b++) begin
      if (mute_change[b]) lane_skip_until[b] = reg_last + 8;
      lane_skip[b] = 1'b0;
    end
    if (reg_first > core_release_cycle + 100 && int'(reg_last - reg_first) > reg_duration_max) begin
      reg_duration_max = int'(reg_last - reg_first);
    end
    port_lower();
  endtask

  task automatic port_read(input logic [7:0] addr, output logic [31:0] data);
    port_raise(1'b0, addr, 32'd0);
    port_wait_ack(data);
    if (!model.reg_read_ok(addr, data, reg_first, reg_last)) begin
      fail($sformatf("read of 0x%02h in cycles %0d to %0d returned 0x%08h, model holds 0x%08h",
                     addr, reg_first, reg_last, data, model.reg_value(addr)));
    end
    port_lower();
  endtask

  // Register access server. Every port access and every call of the model's
  // register tasks runs in this one process, because Verilator expands a task
  // at each call site and the model's tasks are large.
  typedef enum int {OP_WRITE, OP_READ, OP_RAISE, OP_WAIT_ACK, OP_LOWER, OP_MODEL_WRITE, OP_MODEL_CHECK} operation_t;
  operation_t  op_kind;
  logic        op_we;
  logic [7:0]  op_addr;
  logic [31:0] op_data;
  longint      op_first;
  longint      op_last;
  logic [31:0] op_result;
  bit          op_ok;
  bit          op_request = 1'b0;
  bit          op_done = 1'b0;

  always begin
    wait (op_request);
    op_request = 1'b0;
    case (op_kind)
      OP_WRITE: port_write(op_addr, op_data);
      OP_READ: port_read(op_addr, op_result);
      OP_RAISE: port_raise(op_we, op_addr, op_data);
      OP_WAIT_ACK: port_wait_ack(op_result);
      OP_LOWER: port_lower();
      OP_MODEL_WRITE: model.reg_write(op_addr, op_data, op_first, op_last);
      default: op_ok = model.reg_read_ok(op_addr, op_data, op_first, op_last);
    endcase
    op_done = 1'b1;
  end

  task automatic serve(input operation_t kind, input logic we, input logic [7:0] addr, input logic [31:0] data);
    op_kind = kind;
    op_we = we;
    op_addr = addr;
    op_data = data;
    op_done = 1'b0;
    op_request = 1'b1;
    wait (op_done);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    serve(OP_WRITE, 1'b1, addr, data);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    serve(OP_READ, 1'b0, addr, 32'd0);
    data = op_result;
  endtask

  task automatic reg_raise(input logic we, input logic [7:0] addr, input logic [31:0] data);
    serve(OP_RAISE, we, addr, data);
  endtask

  task automatic reg_wait_ack(output logic [31:0] data);
    serve(OP_WAIT_ACK, 1'b0, reg_addr, 32'd0);
    data = op_result;
  endtask

  task automatic reg_lower();
    serve(OP_LOWER, 1'b0, reg_addr, 32'd0);
  endtask

  task automatic model_write(input logic [7:0] addr, input logic [31:0] data, input longint first, input longint last);
    op_first = first;
    op_last = last;
    serve(OP_MODEL_WRITE, 1'b1, addr, data);
  endtask

  task automatic model_read_ok(input logic [7:0] addr, input logic [31:0] data, input longint first, input longint last,
                               output bit ok);
    op_first = first;
    op_last = last;
    serve(OP_MODEL_CHECK, 1'b0, addr, data);
    ok = op_ok;
  endtask

  task automatic reg_read_expect(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                                 output logic [31:0] data);
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, expected, mask));
    end
  endtask

  // Place a write inside the safe part of the frame, at once if it still fits
  task automatic reg_write_safe(input logic [7:0] addr, input logic [31:0] data);
    int phase;
    int latest;
    latest = SAFE_CLOSE - reg_duration_max - 16;
    phase = phase_next();
    if (phase < 0) fail("placed write without a locked grid");
    else if (!(phase >= SAFE_OPEN || phase + FRAME <= latest)) wait_phase(SAFE_OPEN);
    reg_write(addr, data);
    check_window_phase(SAFE_OPEN, SAFE_CLOSE);
  endtask

  // Place a limiter register write so that it does not span the limiter capture
  task automatic reg_write_limiter(input logic [7:0] addr, input logic [31:0] data);
    int phase;
    int latest;
    latest = LIMITER_CAPTURE + FRAME - reg_duration_max - 16;
    phase = phase_next();
    if (phase >= 0 && phase < SAFE_OPEN) phase += FRAME;
    if (phase < 0) fail("placed write without a locked grid");
    else if (phase > latest) wait_phase(SAFE_OPEN);
    reg_write(addr, data);
    check_window_phase(SAFE_OPEN, LIMITER_CAPTURE + FRAME - 1);
  endtask

  task automatic check_window_phase(input int open, input int close);
    int first_phase;
    int last_phase;
    first_phase = phase_of(reg_first);
    last_phase = phase_of(reg_last);
    if (first_phase < open) first_phase += FRAME;
    if (last_phase < first_phase) last_phase += FRAME;
    if (first_phase < open || last_phase > close) begin
      fail($sformatf("write to 0x%02h spans phases %0d to %0d, outside %0d to %0d",
                     reg_addr, first_phase, last_phase, open, close));
    end
  endtask

  // Place a write so that its window ends just before a grid boundary
  task automatic reg_write_before(input logic [7:0] addr, input logic [31:0] data, input int boundary);
    int start;
    start = boundary - reg_duration_max - 16;
    wait_phase((start + FRAME) % FRAME);
    reg_write(addr, data);
    note($sformatf("write 0x%02h = 0x%03h at phases %0d to %0d, boundary %0d",
                   addr, data, phase_of(reg_first), phase_of(reg_last), boundary));
    if ((boundary - phase_of(reg_last) + FRAME) % FRAME > 40) fail("write not placed just before its boundary");
  endtask

  // Place a write so that its window starts just after a grid boundary
  task automatic reg_write_after(input logic [7:0] addr, input logic [31:0] data, input int boundary);
    wait_phase((boundary + 2) % FRAME);
    reg_write(addr, data);
    note($sformatf("write 0x%02h = 0x%03h at phases %0d to %0d, boundary %0d",
                   addr, data, phase_of(reg_first), phase_of(reg_last), boundary));
    if ((phase_of(reg_first) - boundary + FRAME) % FRAME > 12) fail("write not placed just after its boundary");
  endtask

  // Core reset, released where no sample is near unless a run names the cycle of the sample window for the release
  int release_count = 8;

  task automatic core_reset_assert();
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    note("core reset asserted");
  endtask

  task automatic core_reset_release();
    do begin
      @(negedge clk);
      #1;
    end while (source_on && source_count != release_count);
    rst_n = 1'b1;
    core_release_cycle = model.cycle;
    grid_origin = -1;
    note("core reset released");
  endtask

  task automatic wait_ready(input logic [3:0] bands);
    logic [31:0] status;
    int guard = 0;
    do begin
      wait_cycles(40);
      reg_read(ADDR_STATUS, status);
      guard++;
      if (guard > 100) begin
        fail($sformatf("bands %b not ready (STATUS 0x%02h)", bands, status));
        return;
      end
    end while ((status[3:0] & bands) != bands);
  endtask

  task automatic band_d_power_up();
    reg_write(ADDR_BANDD_CTRL, 32'h1);
    wait_band_d_on();
  endtask

  task automatic wait_band_d_on();
    logic [31:0] status;
    int guard = 0;
    do begin
      wait_cycles(60);
      reg_read(ADDR_BANDD_STATUS, status);
      guard++;
      if (guard > 60) begin
        fail($sformatf("band D not on (BANDD_STATUS 0x%02h)", status));
        return;
      end
    end while (status[2:0] != 3'd4);
    note($sformatf("band D on, BANDD_STATUS 0x%02h", status));
  endtask

  task automatic band_d_power_down();
    logic [31:0] status;
    reg_write(ADDR_BANDD_CTRL, 32'h2);
    while (pwr_d_en !== 1'b0) @(negedge clk);
    wait_cycles(20);
    reg_read_expect(ADDR_BANDD_STATUS, 32'h17, 32'h00, status);
    note($sformatf("band D off, BANDD_STATUS 0x%02h", status));
  endtask

  // Reset both domains and release them
  task automatic reset_release();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(3);
    check_on = 1'b1;
    wait_cycles(10);
    @(negedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    core_release_cycle = model.cycle;
    grid_origin = -1;
  endtask

  // Lock the grid and set up the integrators and band D
  task automatic start_traffic(input bit band_d, input logic [31:0] leak);
    wait_cycles(8);
    source_count = 0;
    source_on = 1'b1;
    note("sample source running");
    reg_write(ADDR_LEAK, leak);
    if (band_d) band_d_power_up();
  endtask

  task automatic bring_up(input bit band_d, input logic [31:0] leak);
    reset_release();
    start_traffic(band_d, leak);
  endtask

  task automatic set_all_bands(input logic [31:0] cfg);
    for (int b = 0; b < 4; b++) reg_write_safe(ADDR_BAND_CFG + 8'(b), cfg);
  endtask

  task automatic noise_on(input int peak, input int shift);
    for (int b = 0; b < 4; b++) begin
      noise_peak[b] = peak;
      coupling_shift[b] = shift;
    end
  endtask

  function automatic int field12(input logic [31:0] word);
    return int'($signed(word[11:0]));
  endfunction

  function automatic int field13(input logic [31:0] word);
    return int'($signed(word[12:0]));
  endfunction

  task automatic finish_run();
    note($sformatf("%0d samples sent, %0d output slots, %0d mismatches, %0d errors",
                   samples_sent, out_count, mismatches, errors));
    if (schedule_frames > 0) note($sformatf("memory schedule held in %0d of %0d frames", schedule_frames - schedule_misses, schedule_frames));
    if (errors == 0 && mismatches == 0 && !model.ambiguous) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Memory schedule, in the [[extra_bench]] alone: probes bound into the partitions' memory macros
  // (tb/schedule_probe.sv) count each frame's port cycles, reads and writes, which a run that watches holds to the
  // access counts of the specification (Memories): the state memory carries 216 of its 320 port cycles a frame,
  // 160 reads (64 analysis, 16 spectrum, 16 gain output, 64 synthesis) and 56 writes (8 samples, 16 spectrum, 16
  // gain outputs, 16 synthesis values); the weight memory 2 x 16 x TAPS accesses, a read and a write-back of each
  // weight; the history 16 x (TAPS + 1), TAPS reference reads and one output write of each subband. A read enable
  // raised in a cycle that the schedule gives no read counts above these. The design has TAPS = 3.
  localparam int SCHEDULE_TAPS = 3;
  task automatic schedule_watch_set(input bit on);
    schedule_watch = on;
  endtask

`ifdef SCHEDULE_PROBES
  bit schedule_armed = 1'b0;

  // Expected [memory] = '{port cycles, reads, writes} a frame
  int schedule_expected [3][3] = '{'{216, 160, 56},
                                   '{16 * (SCHEDULE_TAPS + 1), 16 * SCHEDULE_TAPS, 16},
                                   '{2 * 16 * SCHEDULE_TAPS, 16 * SCHEDULE_TAPS, 16 * SCHEDULE_TAPS}};
  string schedule_memory [3] = '{"state", "history", "weight"};

  always @(negedge clk) begin
    if (phase_next() == 0) begin
      if (schedule_armed) check_schedule();
      schedule_probe_pkg::clear_counts();
      schedule_armed = schedule_watch;
    end
  end

  task automatic check_schedule();
    int got [3];
    bit held = 1'b1;
    schedule_frames++;
    for (int b = 0; b < 4; b++) begin
      for (int m = 0; m < 3; m++) begin
        got[0] = int'(schedule_probe_pkg::enables[b][m][0] + schedule_probe_pkg::enables[b][m][1]);
        got[1] = int'(schedule_probe_pkg::reads[b][m][0] + schedule_probe_pkg::reads[b][m][1]);
        got[2] = int'(schedule_probe_pkg::writes[b][m][0] + schedule_probe_pkg::writes[b][m][1]);
        if (got != schedule_expected[m]) begin
          if (held) schedule_misses++;
          held = 1'b0;
          if (schedule_misses <= 2) begin
            fail($sformatf("band %s %s memory: %0d port cycles, %0d reads, %0d writes in a frame, the schedule gives %0d, %0d, %0d",
                           band_name[b], schedule_memory[m], got[0], got[1], got[2], schedule_expected[m][0],
                           schedule_expected[m][1], schedule_expected[m][2]));
          end
        end
      end
    end
  endtask

  // From a band's reset to the start of its data frame 0 the schedule has only the clearing: 256 writes to the
  // state and history memories each and no access to the weights, which the partition marks as cleared instead.
  // Checked in every run of this bench, at every start of a band.
  int  start_expected [3][3] = '{'{256, 0, 256}, '{256, 0, 256}, '{0, 0, 0}};
  bit  start_open [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  always @(negedge clk) begin
    int got [3];
    for (int b = 0; b < 4; b++) begin
      if (!model.band_released[b]) begin
        schedule_probe_pkg::clear_since(b);
        start_open[b] = 1'b1;
      end else if (start_open[b] && model.band_started[b]) begin
        start_open[b] = 1'b0;
        for (int m = 0; m < 3; m++) begin
          got[0] = int'(schedule_probe_pkg::since_enables[b][m]);
          got[1] = int'(schedule_probe_pkg::since_reads[b][m]);
          got[2] = int'(schedule_probe_pkg::since_writes[b][m]);
          note($sformatf("band %s %s memory from reset to frame 0: %0d port cycles, %0d reads, %0d writes",
                         band_name[b], schedule_memory[m], got[0], got[1], got[2]));
          if (got != start_expected[m]) begin
            fail($sformatf("band %s %s memory from reset to frame 0: %0d port cycles, %0d reads, %0d writes, the schedule gives %0d, %0d, %0d",
                           band_name[b], schedule_memory[m], got[0], got[1], got[2], start_expected[m][0],
                           start_expected[m][1], start_expected[m][2]));
          end
        end
      end
    end
  end

  initial begin
    #1;
    for (int b = 0; b < 4; b++) begin
      for (int m = 0; m < 3; m++) begin
        if (schedule_probe_pkg::found[b][m] != 1) begin
          fail($sformatf("%0d schedule probes in band %s's %s memory", schedule_probe_pkg::found[b][m], band_name[b],
                         schedule_memory[m]));
        end
      end
    end
  end
`endif

  // Watchdog
  initial begin
    @(posedge clk);
    while (model.cycle < watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    finish_run();
  end

  // Workload: latency on an impulse, then noise with coupling on every band
  task automatic run_workload();
    longint latency [4];
    real    latency_samples;
    real    cycles_per_sample;
    int     noise_frames = 250;
    int     chunk;
    real    noise_from_ns;
    real    noise_to_ns;
    logic [31:0] data;

    void'($value$plusargs("frames=%d", noise_frames));
    watchdog_cycles = 12000 + longint'(noise_frames) * FRAME;

    bring_up(1'b1, 32'd4);
    set_all_bands(CFG_BYPASS);
    wait_ready(4'hF);
    wait_frames(2);

    note("latency: one impulse on every band, bypass, unity gain");
    for (int b = 0; b < 4; b++) begin
      peak_power[b] = 0;
      peak_cycle[b] = -1;
    end
    latency_watch = 1'b1;
    wait_phase(30);
    impulse_next = 1'b1;
    wait_cycles(LATENCY_CYCLES + 4 * FRAME);
    latency_watch = 1'b0;
    for (int b = 0; b < 4; b++) begin
      latency[b] = peak_cycle[b] - impulse_cycle;
      note($sformatf("band %s: peak power %0d at %0d cycles after the input", band_name[b], peak_power[b], latency[b]));
      if (peak_cycle[b] < 0) fail($sformatf("band %s shows no output for the impulse", band_name[b]));
      if (latency[b] != latency[0]) fail($sformatf("band %s latency differs from band A", band_name[b]));
    end
    latency_samples = real'(latency[0]) / real'(SLOT);
    if (latency[0] % SLOT != 0) fail("latency is not a whole number of samples");

    note("noise: full scale on every band, coupling -24 dB, every subband adapting at mu 8");
    reg_write_safe(ADDR_VALID_FRAMES, 32'd4);
    set_all_bands(CFG_ADAPT);
    noise_on(8192, 4);
    wait_frames(12);

    // The part that power is judged on: full-scale noise on all four bands, every subband adapting, after the
    // settle frames, in simulated ns
    noise_from_ns = $realtime;
    rate_watch = 1'b1;
    schedule_watch_set(1'b1);
    for (int f = 0; f < noise_frames; f += chunk) begin
      chunk = noise_frames - f < 40 ? noise_frames - f : 40;
      wait_frames(chunk);
      note($sformatf("noise frame %0d, %0d mismatches", f + chunk, mismatches));
    end
    rate_watch = 1'b0;
    schedule_watch_set(1'b0);
    noise_to_ns = $realtime;
    cycles_per_sample = real'(rate_last - rate_first) / real'(rate_count - 1);
    for (int b = 0; b < 4; b++) begin
      if (lane_nonzero[b] < noise_frames) fail($sformatf("band %s output stays at 0", band_name[b]));
    end

    // Check the validity counters once 255 evaluations have passed since the change of bypass
    if (noise_frames + 12 >= 262) begin
      for (int b = 0; b < 4; b++) begin
        reg_read(ADDR_ISOLATION + 8'(4 * b), data);
        note($sformatf("carrier %0d: valid %0b, validity counter %0d", 4 * b, data[16], data[31:24]));
        if (data[31:24] != 8'd255 || !data[16]) fail($sformatf("carrier %0d not valid at a counter of 255", 4 * b));
      end
    end

    $display("FIGURE cycles_per_sample %0.2f", cycles_per_sample);
    $display("FIGURE latency_samples %0.2f", latency_samples);
    $display("FIGURE noise_from_ns %0.3f", noise_from_ns);
    $display("FIGURE noise_to_ns %0.3f", noise_to_ns);
  endtask

  // Core reset alone in mid-traffic, twice: once at a phase drawn from the seed, then released in the last band
  // cycle of the frame that ran before it, where the partitions step their frame counters
  task automatic run_rst_core();
    int assert_band_cycle;
    int reset_cycles;
    int window_cycle;
    int release_band_cycle;
    int gap;

    // Drawn before anything else, so that each seed has its own phases (the plusargs repeat one)
    assert_band_cycle = random_range(0, FRAME - 1);
    reset_cycles = random_range(6, 40);
    window_cycle = random_range(2, SLOT - 3);
    release_band_cycle = FRAME - 1;
    gap = random_range(4, SLOT - 1);
    void'($value$plusargs("assert_band_cycle=%d", assert_band_cycle));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("window_cycle=%d", window_cycle));
    void'($value$plusargs("release_band_cycle=%d", release_band_cycle));
    void'($value$plusargs("gap=%d", gap));

    watchdog_cycles = 24000;
    bring_up(1'b1, 32'd4);
    reg_write_safe(ADDR_VALID_FRAMES, 32'd4);
    set_all_bands(CFG_ADAPT);
    noise_on(8192, 4);
    wait_ready(4'hF);
    wait_frames(5);

    note($sformatf("core reset in band cycle %0d for %0d cycles, released in cycle %0d of a sample window",
                   assert_band_cycle, reset_cycles, window_cycle));
    wait_phase((BAND_CYCLE_0 + assert_band_cycle) % FRAME);
    core_reset_assert();
    wait_cycles(reset_cycles);
    release_count = window_cycle;
    core_reset_release();
    release_count = 8;
    core_restart();

    note($sformatf("core reset released so that the partitions leave reset in band cycle %0d, samples resume %0d cycles later",
                   release_band_cycle, gap));
    wait_phase((BAND_CYCLE_0 + release_band_cycle + FRAME / 2) % FRAME);
    core_reset_assert();
    source_on = 1'b0;
    wait_phase((BAND_CYCLE_0 + release_band_cycle - RESET_TO_BAND + FRAME) % FRAME);
    core_reset_release();
    wait_cycles(gap);
    source_count = 0;
    source_on = 1'b1;
    core_restart();
  endtask

  // After a core reset: registers at their reset values, then every band restarts
  task automatic core_restart();
    logic [31:0] data;
    longint      release_cycle;
    longint      nonzero_before [4];

    release_cycle = model.cycle;
    reg_raise(1'b1, ADDR_REQ_GAIN, 32'h010);
    reg_wait_ack(data);
    model_write(ADDR_REQ_GAIN, 32'h010, reg_first, reg_last);
    note($sformatf("write raised %0d cycles after the release, acknowledged after %0d",
                   reg_first - release_cycle, reg_last - release_cycle));
    reg_lower();

    note("registers back at reset values, band D off");
    reg_read_expect(ADDR_REQ_GAIN, 32'hFFF, 32'h010, data);
    reg_read_expect(ADDR_VALID_FRAMES, 32'hFF, 32'd64, data);
    reg_read_expect(ADDR_BAND_CFG, 32'h3FF, CFG_RESET, data);
    reg_read_expect(ADDR_BANDD_STATUS, 32'h1F, 32'h0, data);

    note("bands restart");
    reg_write(ADDR_LEAK, 32'd4);
    reg_write_safe(ADDR_VALID_FRAMES, 32'd4);
    set_all_bands(CFG_ADAPT);
    for (int b = 0; b < 4; b++) nonzero_before[b] = lane_nonzero[b];
    band_d_power_up();
    wait_ready(4'hF);
    wait_frames(8);
    for (int b = 0; b < 4; b++) begin
      if (lane_nonzero[b] - nonzero_before[b] < 32) fail($sformatf("band %s did not restart", band_name[b]));
    end
  endtask

  // Register port reset alone in mid-traffic, with a write in flight, then core resets while an access's
  // acknowledge crosses to reg_clk
  task automatic run_rst_reg();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] post_value;
    logic [7:0]  target;
    logic [7:0]  post_target;
    longint      target_first;
    longint      post_last;
    int          delays [5] = '{0, 1, 2, 3, 6};
    int          targets [5] = '{1, 2, 3, 5, 6};
    int          post_targets [5] = '{7, 9, 10, 11, 13};
    bit          ok;
    bit          write;
    logic [7:0]  addr;
    logic [31:0] value;
    longint      access_first;
    longint      release_cycle;
    int          reset_at;
    int          reset_cycles;

    watchdog_cycles = 22000;
    bring_up(1'b1, 32'd4);
    reg_write_safe(ADDR_VALID_FRAMES, 32'd4);
    set_all_bands(CFG_ADAPT);
    noise_on(8192, 4);
    wait_ready(4'hF);
    wait_frames(2);

    for (int i = 0; i < 5; i++) begin
      target = ADDR_REQ_GAIN + 8'(targets[i]);
      post_target = ADDR_REQ_GAIN + 8'(post_targets[i]);
      old_value = model.reg_value(target);
      new_value = 32'h100 + 32'(17 * i);
      post_value = 32'h0A0 + 32'(i);

      wait_phase(SAFE_OPEN);
      reg_raise(1'b1, target, new_value);
      target_first = reg_first;
      repeat (delays[i]) @(negedge reg_clk);
      #1;
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      note($sformatf("register port reset %0d reg_clk cycles after a write to 0x%02h", delays[i], target));
      repeat (2) begin
        @(negedge reg_clk);
        if (reg_ack !== 1'b0) fail("reg_ack high during the register port reset");
      end
      #1;
      reg_rst_n = 1'b1;

      reg_raise(1'b1, post_target, post_value);
      reg_wait_ack(data);
      model_write(post_target, post_value, reg_first, reg_last);
      post_last = reg_last;
      reg_lower();

      reg_raise(1'b0, target, 32'd0);
      reg_wait_ack(data);
      if (data[11:0] == new_value[11:0]) begin
        model_write(target, new_value, target_first, post_last);
        note("interrupted write completed intact");
      end else if (data[11:0] == old_value[11:0]) begin
        note("interrupted write had no effect");
      end else begin
        fail($sformatf("interrupted write left 0x%03h in 0x%02h (old 0x%03h, written 0x%03h)",
                       data[11:0], target, old_value[11:0], new_value[11:0]));
      end
      model_read_ok(target, data, reg_first, reg_last, ok);
      if (!ok) begin
        fail($sformatf("read of 0x%02h returned 0x%08h, model holds 0x%08h", target, data, model.reg_value(target)));
      end
      reg_lower();

      reg_read_expect(post_target, 32'hFFF, post_value, data);
      reg_read_expect(ADDR_REQ_GAIN, 32'hFFF, model.reg_value(ADDR_REQ_GAIN), data);
      reg_read_expect(ADDR_MARGIN, 32'h3FF, model.reg_value(ADDR_MARGIN), data);
    end

    note("no stray writes in the limiter registers");
    for (int a = ADDR_MARGIN; a <= ADDR_VALID_FRAMES; a++) reg_read(8'(a), data);
    for (int n = 0; n < 16; n++) reg_read(ADDR_REQ_GAIN + 8'(n), data);
    wait_frames(2);

    // The core acknowledges about 14 cycles after reg_req rises, and reg_ack follows about 17 cycles later
    note("core reset while an acknowledge crosses to reg_clk");
    source_on = 1'b0;
    wait_frames(1);
    for (int i = 0; i < 34; i++) begin
      write = i % 2 == 1;
      addr = write ? ADDR_MARGIN : ADDR_ID;
      value = write ? 32'(300 + i) : 32'd0;
      reset_at = 14 + i / 2;
      reset_cycles = 1 + i / 2 % 4;

      // Start from an idle port, well after the last core reset's clear
      wait_cycles(80);
      reg_raise(write, addr, value);
      access_first = reg_first;
      while (model.cycle < access_first + reset_at - 2) @(negedge clk);
      core_reset_assert();
      if (reg_ack !== 1'b0) fail("reg_ack already high when the core reset came");
      wait_cycles(reset_cycles - 1);
      core_reset_release();
      release_cycle = model.cycle;
      reg_wait_ack(data);
      note($sformatf("%s of 0x%02h: core reset %0d cycles after reg_req for %0d cycles, acknowledged %0d cycles after the release",
                     write ? "write" : "read", addr, reset_at, reset_cycles, reg_last - release_cycle));
      if (reg_last - release_cycle < 64) fail("access acknowledged before the integrator words were cleared");
      if (write) begin
        model_write(addr, value, access_first, reg_last);
      end else begin
        if (data !== 32'h5346_4301) fail($sformatf("ID read 0x%08h across a core reset", data));
        model_read_ok(addr, data, access_first, reg_last, ok);
        if (!ok) fail("read of ID disagrees with the model");
      end
      reg_lower();
      if (write) reg_read_expect(ADDR_MARGIN, 32'h3FF, value, data);
    end
  endtask

  // Requests that meet updates and rule boundaries
  task automatic run_reg_collide();
    logic [31:0] data;
    logic [7:0]  addr;

    watchdog_cycles = 32000;
    bring_up(1'b1, 32'd3);
    reg_write_safe(ADDR_VALID_FRAMES, 32'd3);
    set_all_bands(CFG_NEAR);
    noise_on(8192, 4);
    wait_ready(4'hF);
    wait_frames(3);

    note("reads that meet result updates, with the gains rising");
    for (int b = 0; b < 4; b++) reg_write_safe(ADDR_REQ_GAIN + 8'(4 * b), 32'd480);
    for (int i = 0; i < 36; i++) begin
      wait_phase((LIMITER_CAPTURE + 9 * i) % FRAME);
      case (i % 3)
        0: addr = ADDR_APPLIED_GAIN + 8'(4 * ((i / 3) % 4));
        1: addr = ADDR_ISOLATION + 8'(4 * ((i / 3) % 4));
        default: begin
          if (i % 2 == 0) begin
            addr = ADDR_SMP_EMPTY;
            skip_next = 1'b1;
          end else begin
            addr = ADDR_INTEGRATOR + 8'((37 * i) % 128);
          end
        end
      endcase
      reg_read(addr, data);
    end

    note("applied gain read at every phase of the frame, the gain rising every frame");
    reg_write_safe(ADDR_STEP, 32'd1);
    for (int i = 0; i < FRAME; i++) begin
      wait_phase((61 * i) % FRAME);
      reg_read(ADDR_APPLIED_GAIN + 8'(4 * (i % 4)), data);
    end
    reg_write_safe(ADDR_STEP, 32'd16);

    note("limiter registers just before and just after the capture");
    reg_write_before(ADDR_REQ_GAIN, 32'hFD0, LIMITER_CAPTURE);
    wait_frames(2);
    reg_write_after(ADDR_REQ_GAIN, 32'h000, LIMITER_CAPTURE);
    reg_write_after(ADDR_REQ_GAIN + 8'd4, 32'hFE0, LIMITER_CAPTURE);
    reg_write_before(ADDR_MARGIN, 32'd200, LIMITER_CAPTURE);
    reg_write_before(ADDR_START_GAIN, 32'hFF0, LIMITER_CAPTURE);
    wait_frames(2);

    note("band settings and weight clears around the canceller frame start");
    reg_write_before(ADDR_BAND_CFG + 8'd1, 32'h11C, CANCELLER_START - 64);
    reg_write_after(ADDR_BAND_CFG + 8'd2, 32'h128, CANCELLER_START);
    reg_write_before(ADDR_WEIGHT_CLEAR, 32'h1, CANCELLER_START - 64);
    reg_write_after(ADDR_WEIGHT_CLEAR, 32'h4, LIMITER_CAPTURE);
    wait_frames(3);

    note("sample counter clear next to counter events");
    wait_phase(150);
    skip_next = 1'b1;
    wait_phase(25);
    double_next = 1'b1;
    wait_phase(60);
    reg_write(ADDR_SMP_CLEAR, 32'h1);
    note($sformatf("clear at phases %0d to %0d", phase_of(reg_first), phase_of(reg_last)));
    reg_read_expect(ADDR_SMP_EMPTY, 32'hFFFF, 32'd0, data);
    reg_read_expect(ADDR_SMP_DROPPED, 32'hFFFF, 32'd0, data);
    wait_phase(150);
    skip_next = 1'b1;
    wait_phase(25);
    double_next = 1'b1;
    wait_frames(1);
    reg_read_expect(ADDR_SMP_EMPTY, 32'hFFFF, 32'd1, data);
    reg_read_expect(ADDR_SMP_DROPPED, 32'hFFFF, 32'd1, data);
    reg_read_expect(ADDR_SMP_RELOCKS, 32'hFFFF, 32'd0, data);

    note("sample counter clear over counter events");
    wait_phase(150);
    skip_next = 1'b1;
    reg_write(ADDR_SMP_CLEAR, 32'h1);
    note($sformatf("clear at phases %0d to %0d", phase_of(reg_first), phase_of(reg_last)));
    reg_read(ADDR_SMP_EMPTY, data);
    if (data > 1) fail($sformatf("SMP_EMPTY reads %0d after a clear that met one event", data));
    reg_read(ADDR_SMP_DROPPED, data);
    if (data != 0) fail($sformatf("SMP_DROPPED reads %0d after a clear", data));
    wait_frames(4);
  endtask

  // Applied gain and isolation of one carrier, checked against the limiter rules
  int limit_start_gain;
  int limit_request;
  int limit_margin;
  int limit_step;

  task automatic monitor_carrier(input int carrier, input int frames, input string label, input bit expect_restart);
    logic [31:0] iso_first;
    logic [31:0] gain;
    logic [31:0] iso_second;
    int          read_phase = 60;
    int          g;
    int          iso;
    int          counter;
    int          cap;
    int          previous_g = 0;
    int          previous_counter = -1;
    bit          seen_invalid = 1'b0;
    bit          seen_valid = 1'b0;
    bit          seen_limit = 1'b0;

    note($sformatf("limiter %s: carrier %0d", label, carrier));
    for (int f = 0; f < frames; f++) begin
      wait_phase(read_phase);
      reg_read(ADDR_ISOLATION + 8'(carrier), iso_first);
      reg_read(ADDR_APPLIED_GAIN + 8'(carrier), gain);
      reg_read(ADDR_ISOLATION + 8'(carrier), iso_second);
      if (iso_first != iso_second) begin
        read_phase = (read_phase + 40) % FRAME;
        continue;
      end
      g = field12(gain);
      iso = field13(iso_first);
      counter = int'(iso_first[31:24]);
      if (!iso_first[16]) begin
        seen_invalid = 1'b1;
        cap = limit_start_gain < limit_request ? limit_start_gain : limit_request;
        if (g > cap) fail($sformatf("carrier %0d invalid with gain %0d above %0d", carrier, g, cap));
      end else begin
        seen_valid = 1'b1;
        cap = iso - limit_margin;
        if (cap < limit_request) seen_limit = 1'b1;
        if (cap > limit_request) cap = limit_request;
        if (cap < -768) cap = -768;
        if (g > cap) fail($sformatf("carrier %0d gain %0d above min(REQ, iso %0d - MARGIN)", carrier, g, iso));
        if (previous_counter >= 0 && counter > previous_counter
            && g - previous_g > limit_step * (counter - previous_counter)) begin
          fail($sformatf("carrier %0d gain rose from %0d to %0d in %0d evaluations", carrier, previous_g, g,
                         counter - previous_counter));
        end
      end
      note($sformatf("carrier %0d: iso %0d valid %0b count %0d gain %0d", carrier, iso, iso_first[16], counter, g));
      previous_g = g;
      previous_counter = iso_first[16] ? counter : -1;
      if (!iso_first[16]) begin
        previous_g = limit_start_gain < limit_request ? limit_start_gain : limit_request;
        previous_counter = counter;
      end
    end
    if (expect_restart && !seen_invalid) fail($sformatf("carrier %0d never invalid %s", carrier, label));
    if (!seen_valid) fail($sformatf("carrier %0d never valid %s", carrier, label));
    if (!seen_limit) fail($sformatf("carrier %0d never limited by its isolation %s", carrier, label));
  endtask

  task automatic run_limiter();
    watchdog_cycles = 24000;
    limit_start_gain = -32;
    limit_request = 480;
    limit_margin = 480;
    limit_step = 16;

    bring_up(1'b1, 32'd3);
    reg_write_safe(ADDR_START_GAIN, 32'(limit_start_gain) & 32'hFFF);
    reg_write_safe(ADDR_MARGIN, 32'(limit_margin));
    reg_write_safe(ADDR_VALID_FRAMES, 32'd4);
    for (int b = 0; b < 4; b++) reg_write_safe(ADDR_REQ_GAIN + 8'(4 * b), 32'(limit_request));
    set_all_bands(CFG_NEAR);
    noise_on(8192, 3);
    monitor_carrier(0, 22, "after reset", 1'b1);

    reg_write_safe(ADDR_WEIGHT_CLEAR, 32'h2);
    monitor_carrier(4, 14, "after a weight clear", 1'b1);

    band_d_power_down();
    wait_frames(1);
    reg_write(ADDR_BANDD_CTRL, 32'h1);
    monitor_carrier(12, 16, "after a band D power cycle", 1'b1);

    reg_write_safe(ADDR_MUTE, 32'h4);
    wait_frames(3);
    reg_write_safe(ADDR_MUTE, 32'h0);
    monitor_carrier(8, 12, "after an unmute", 1'b1);
  endtask

  // In_valid slips, a missing and a doubled sample
  task automatic expect_counters(input int empty, input int dropped, input int relocks);
    logic [31:0] data;
    reg_read_expect(ADDR_SMP_EMPTY, 32'hFFFF, 32'(empty), data);
    reg_read_expect(ADDR_SMP_DROPPED, 32'hFFFF, 32'(dropped), data);
    reg_read_expect(ADDR_SMP_RELOCKS, 32'hFFFF, 32'(relocks), data);
    note($sformatf("counters: empty %0d dropped %0d relocks %0d", empty, dropped, relocks));
  endtask

  // Check the output slots around a relock of p cycles, after the source left the grid at old_origin in cycle
  // shift. The new grid starts p cycles after the end of the frame of the second accepted off-grid sample (cycle
  // N), and the slots of the 17 windows ahead of it come p cycles late, at N + 40 to N + 360, each showing every
  // running band.
  task automatic check_relock_slots(input longint old_origin, input longint shift, input int p, input logic [3:0] bands);
    longint boundary;
    longint cycle;
    longint phase;
    longint window;
    longint last_window;
    longint expected [$];
    longint seen [$];
    int     off_grid;
    int     unshown [4];
    int     index;

    // Find the new grid from the captures
    boundary = -1;
    while (boundary < 0) begin
      @(negedge clk);
      if (model.cycle > shift + 2 * FRAME) begin
        fail($sformatf("relock of %0d cycles: no two off-grid samples after cycle %0d", p, shift));
        return;
      end
      last_window = -1;
      off_grid = 0;
      for (longint n = samples_sent > HISTORY ? samples_sent - HISTORY : 0; n < samples_sent && boundary < 0; n++) begin
        cycle = capture_cycle[n % HISTORY];
        phase = ((cycle - old_origin) % FRAME + FRAME) % FRAME;
        window = cycle - phase % SLOT;
        if (window == last_window) continue;
        last_window = window;
        if (cycle > shift && phase % SLOT != 0) off_grid++;
        if (off_grid == 2) boundary = cycle - phase + FRAME + p;
      end
    end

    // Wait for the slots of the new grid's first windows
    while (model.cycle < boundary + 420) @(negedge clk);

    // List the slots from N - 100 to N + 400
    for (cycle = boundary + SLOT - p; cycle >= boundary - 100; cycle -= SLOT) expected.push_front(cycle);
    for (cycle = boundary + 40; cycle <= boundary + 400; cycle += SLOT) expected.push_back(cycle);
    for (int b = 0; b < 4; b++) unshown[b] = 0;
    for (longint n = out_count > HISTORY ? out_count - HISTORY : 0; n < out_count; n++) begin
      cycle = slot_cycle[n % HISTORY];
      if (cycle < boundary - 100 || cycle > boundary + 400) continue;
      seen.push_back(cycle);
      if (cycle >= boundary + 40 && cycle <= boundary + 360)
        for (int b = 0; b < 4; b++)
          if (bands[b] && !slot_shown[n % HISTORY][b]) unshown[b]++;
    end

    index = 0;
    while (index < expected.size() && index < seen.size() && expected[index] == seen[index]) index++;
    if (index < expected.size() || index < seen.size()) begin
      fail($sformatf("relock of %0d cycles, new grid from cycle %0d: out_valid at cycle %0d, expected at cycle %0d",
                     p, boundary, index < seen.size() ? seen[index] : -1, index < expected.size() ? expected[index] : -1));
    end
    for (int b = 0; b < 4; b++)
      if (unshown[b] > 0)
        fail($sformatf("relock of %0d cycles: band %s lane shows 0 in %0d slots from cycle %0d to %0d", p,
                       band_name[b], unshown[b], boundary + 40, boundary + 360));
    note($sformatf("relock of %0d cycles, new grid from cycle %0d: %0d slots checked", p, boundary, seen.size()));
  endtask

  // Relock whose lengthened window takes its sample at window cycle late
  task automatic late_in_lengthened_window(input int p, input int late, input logic [3:0] bands);
    longint origin;
    longint shift;
    wait_phase(FRAME - 10);
    origin = grid_origin;
    shift = model.cycle;
    note($sformatf("slots 4 to 6 at window cycle %0d, then a sample at window cycle %0d of the lengthened window",
                   p, late));
    source_gaps = '{SLOT, SLOT, SLOT, SLOT + p, SLOT, SLOT, SLOT + late - p, SLOT + p - late};
    grid_origin += p;
    check_relock_slots(origin, shift, p, bands);
  endtask

  task automatic run_slip();
    longint origin;
    longint shift;

    watchdog_cycles = 16000;
    bring_up(1'b0, 32'd4);
    set_all_bands(CFG_ADAPT);
    noise_on(8192, 4);
    wait_ready(4'h7);

    // Let the outputs grow past their start-up ramp, because the relock checks count lanes that show 0
    wait_cycles(LATENCY_CYCLES);
    expect_counters(0, 0, 0);

    wait_phase(random_range(0, FRAME - 1));
    note("in_valid one cycle late");
    origin = grid_origin;
    shift = model.cycle;
    source_period = SLOT + 1;
    grid_origin += 1;
    check_relock_slots(origin, shift, 1, 4'h7);
    expect_counters(0, 0, 1);

    wait_phase(random_range(0, FRAME - 1));
    note("missing sample");
    skip_next = 1'b1;
    wait_frames(2);
    expect_counters(1, 0, 1);

    wait_phase(random_range(0, FRAME - 1));
    note("doubled sample");
    double_next = 1'b1;
    wait_frames(2);
    expect_counters(1, 1, 1);

    wait_phase(random_range(0, FRAME - 1));
    note("in_valid one cycle early");
    origin = grid_origin;
    shift = model.cycle;
    source_period = SLOT - 1;
    grid_origin += SLOT - 1;
    check_relock_slots(origin, shift, SLOT - 1, 4'h7);
    expect_counters(1, 2, 2);

    late_in_lengthened_window(5, 20, 4'h7);
    expect_counters(1, 2, 3);
    late_in_lengthened_window(2, 21, 4'h7);
    expect_counters(1, 2, 4);
    late_in_lengthened_window(1, 20, 4'h7);
    expect_counters(1, 2, 5);
    late_in_lengthened_window(5, 22, 4'h7);
    expect_counters(2, 3, 6);
    wait_frames(12);
  endtask

  // Output slot delay and the windows watched past an early relock
  localparam int OUT_DELAY = 380;
  localparam int EARLY_WINDOWS = 96;

  // Relock at the end of grid frame 0, 1 or 2, with bands A to C ready before the grid locks. The slots of windows
  // 8 g - 9 to 8 g + 7 come 380 + p cycles after their window cycle 0 and the later ones 380 cycles after the new
  // grid's, the same cycle. In grid frames 0 and 1 no window below 0 has a slot, so every slot moves, the first too.
  task automatic early_relock(input int frame, input int p);
    logic [31:0] data;
    longint      first;
    longint      origin;
    longint      expected [$];
    longint      seen [$];
    logic [2:0]  shown [$];
    int          last_window;
    int          index;
    int          off;
    int          unshown [3];
    string       label;

    // Start from ready bands and an unlocked grid
    label = $sformatf("relock of %0d cycles at the end of grid frame %0d", p, frame);
    wait_ready(4'h7);
    reg_read_expect(ADDR_STATUS, 32'h37, 32'h27, data);
    note({label, ", bands A to C ready, grid unlocked"});

    // Lock on the first sample and move from slot 2 of the frame on
    for (int b = 0; b < 4; b++) begin
      tone_peak[b] = 6000;
      tone_bin[b] = 3 + 4 * b;
    end
    source_gaps.delete();
    for (int n = 0; n < 8 * frame; n++) source_gaps.push_back(SLOT);
    source_gaps.push_back(SLOT + p);
    first = samples_sent;
    source_period = SLOT;
    source_count = 0;
    source_on = 1'b1;
    while (samples_sent == first) @(negedge clk);
    origin = capture_cycle[first % HISTORY];
    note($sformatf("grid locked on the sample captured in cycle %0d", origin));

    // Collect the slots of windows 0 to 8 g + 8 + EARLY_WINDOWS
    last_window = 8 * frame + 8 + EARLY_WINDOWS;
    for (int w = 0; w <= last_window; w++)
      expected.push_back(origin + OUT_DELAY + SLOT * w + (w >= 8 * frame - 9 ? p : 0));
    while (model.cycle < expected[last_window] + SLOT / 2) begin
      @(negedge clk);
      if (out_valid === 1'b1) begin
        seen.push_back(model.cycle);
        shown.push_back({out_re[2] != 0 || out_im[2] != 0, out_re[1] != 0 || out_im[1] != 0,
                         out_re[0] != 0 || out_im[0] != 0});
      end
    end

    // Confirm that the grid moved where planned
    if (model.frame_start_of(frame + 1) != origin + FRAME * (frame + 1) + p)
      fail($sformatf("grid frame %0d started in cycle %0d, not at the planned relock in cycle %0d", frame + 1,
                     model.frame_start_of(frame + 1), origin + FRAME * (frame + 1) + p));

    // Compare the slot cycles
    index = 0;
    while (index < expected.size() && index < seen.size() && expected[index] == seen[index]) index++;
    if (index < expected.size() || index < seen.size()) begin
      off = 0;
      for (int w = 0; w < expected.size(); w++) if (w >= seen.size() || seen[w] != expected[w]) off++;
      if (index < seen.size())
        fail({label, $sformatf(": out_valid of window %0d in cycle %0d, %0d cycles after its window cycle 0 on the old grid",
                               index, seen[index], seen[index] - origin - SLOT * index),
              $sformatf(", expected %0d (%0d of %0d slots off)", expected[index] - origin - SLOT * index, off,
                        expected.size())});
      else
        fail({label, $sformatf(": no out_valid for window %0d, expected in cycle %0d", index, expected[index])});
    end

    // Check the lanes from window 82 on. Slots before the latency carry the filters' leading tail, which can round
    // to 0 in a single slot.
    for (int b = 0; b < 3; b++) unshown[b] = 0;
    for (int w = LATENCY_CYCLES / SLOT; w <= last_window && w < seen.size(); w++)
      for (int b = 0; b < 3; b++)
        if (!shown[w][b]) unshown[b]++;
    for (int b = 0; b < 3; b++)
      if (unshown[b] > 0)
        fail({label, $sformatf(": band %s lane shows 0 in %0d slots of windows %0d to %0d", band_name[b], unshown[b],
                               LATENCY_CYCLES / SLOT, last_window)});
    note({label, $sformatf(": %0d slots checked, the first in cycle %0d", seen.size(), seen.size() > 0 ? seen[0] : -1)});
    expect_counters(0, 0, 1);

    // Stop the source and empty the coupling history, so that the next bring-up starts as after power-on
    source_on = 1'b0;
    for (int b = 0; b < 4; b++) begin
      tone_peak[b] = 0;
      tone_bin[b] = 0;
      for (int i = 0; i < 16; i++) begin
        out_history_re[b][i] = 0;
        out_history_im[b][i] = 0;
      end
    end
  endtask

  // Relocks at the end of grid frames 0 to 2, grid relocks at offsets across the window, then a full-scale tone
  task automatic run_relock_tone();
    logic [31:0] data;
    int          offsets [8] = '{1, 3, 13, 10, 19, 5, 11, 2};
    int          relocks = 0;
    longint      origin;
    longint      shift;

    watchdog_cycles = 36000;

    // Relocks right after the lock, each from a core reset
    reset_release();
    early_relock(0, 5);
    core_reset_assert();
    wait_cycles(8);
    core_reset_release();
    early_relock(1, 13);
    core_reset_assert();
    wait_cycles(8);
    core_reset_release();
    early_relock(2, 7);

    bring_up(1'b1, 32'd3);
    reg_write_limiter(ADDR_VALID_FRAMES, 32'd2);
    reg_write_limiter(ADDR_STEP, 32'd64);
    for (int n = 0; n < 16; n++) reg_write_limiter(ADDR_REQ_GAIN + 8'(n), 32'd480);
    reg_write_safe(ADDR_CARRIER_MAP, 32'h1B1B_1B1B);
    reg_write_safe(ADDR_CARRIER_MAP + 8'd3, 32'hE4E4_E4E4);
    set_all_bands(CFG_NEAR);
    noise_on(8192, 3);
    wait_ready(4'hF);

    // Let the outputs grow past their start-up ramp, because the relock checks count lanes that show 0
    wait_cycles(LATENCY_CYCLES);

    foreach (offsets[i]) begin
      wait_phase(random_range(0, FRAME - 1));
      note($sformatf("in_valid %0d cycles late", offsets[i]));
      origin = grid_origin;
      shift = model.cycle;
      source_period = SLOT + offsets[i];
      grid_origin += offsets[i];
      check_relock_slots(origin, shift, offsets[i], 4'hF);
      relocks++;
      reg_read_expect(ADDR_SMP_RELOCKS, 32'hFFFF, 32'(relocks), data);
      for (int n = 0; n < 16; n++) reg_read(ADDR_ISOLATION + 8'(n), data);
    end
    expect_counters(0, 0, relocks);

    note("full-scale tones in subbands 3 and 12, with coupling");
    set_all_bands(CFG_ADAPT);
    for (int b = 0; b < 4; b++) begin
      noise_peak[b] = 0;
      coupling_shift[b] = b < 2 ? 1 : 2;
      tone_peak[b] = b == 0 ? 8191 : 6000;
      tone_bin[b] = b % 2 == 0 ? 3 : 12;
    end
    wait_frames(16);
    for (int n = 0; n < 16; n++) reg_read(ADDR_ISOLATION + 8'(n), data);
  endtask

  // Integrator words across core resets
  task automatic run_integ_read();
    logic [31:0] data;
    longint      release_cycle;
    int          zero_words;
    bit          ok;

    watchdog_cycles = 22000;
    bring_up(1'b1, 32'd2);
    set_all_bands(CFG_NEAR);
    noise_on(8192, 3);
    wait_ready(4'hF);
    wait_frames(6);
    reg_read(8'hFF, data);
    note($sformatf("word 0xFF holds 0x%08h before the reset", data));
    if (data == 0) fail("word 0xFF still 0 before the reset, so its clear is not shown");

    note("read pending through a core reset");
    core_reset_assert();
    wait_cycles(10);
    reg_raise(1'b0, 8'hFE, 32'd0);
    wait_cycles(30);
    core_reset_release();
    release_cycle = model.cycle;
    reg_wait_ack(data);
    if (data != 0) fail($sformatf("read of 0xFE after the core reset returned 0x%08h", data));
    if (reg_last - release_cycle < 64) fail("read served before the integrator words were cleared");
    model_read_ok(8'hFE, data, reg_first, reg_last, ok);
    if (!ok) fail("read of 0xFE disagrees with the model");
    reg_lower();
    note($sformatf("served %0d cycles after the release", reg_last - release_cycle));

    wait_frames(2);
    note("read raised in the first reg_clk cycle after a core reset");
    core_reset_assert();
    wait_cycles(20);
    core_reset_release();
    release_cycle = model.cycle;
    reg_raise(1'b0, 8'hFF, 32'd0);
    reg_wait_ack(data);
    if (data != 0) fail($sformatf("read of 0xFF after the core reset returned 0x%08h", data));
    model_read_ok(8'hFF, data, reg_first, reg_last, ok);
    if (!ok) fail("read of 0xFF disagrees with the model");
    reg_lower();
    note($sformatf("raised %0d cycles after the release, served after %0d",
                   reg_first - release_cycle, reg_last - release_cycle));

    note("integrator words after traffic");
    reg_write(ADDR_LEAK, 32'd2);
    set_all_bands(CFG_NEAR);
    band_d_power_up();
    wait_ready(4'hF);
    wait_frames(8);
    zero_words = 0;
    for (int w = 0; w < 32; w++) begin
      reg_read(ADDR_INTEGRATOR + 8'(96 + w), data);
      if (data == 0) zero_words++;
    end
    for (int w = 0; w < 8; w++) begin
      reg_read(ADDR_INTEGRATOR + 8'(4 * w), data);
      if (data == 0) zero_words++;
    end
    note($sformatf("%0d of 40 words read 0", zero_words));
    if (zero_words > 8) fail("integrator words stay at 0 under traffic");
  endtask

  // Drop pwr_d_good for width ns from 1.5 ns after the clk edge of cycle drop_cycle, then hold it high as a board whose
  // supply stays up would
  task automatic supply_drop(input longint drop_cycle, input real width);
    while (model.cycle < drop_cycle - 1) @(negedge clk);
    @(posedge clk);
    #1.5;
    if (pwr_d_good !== 1'b1) fail("pwr_d_good low before its short drop");
    en_hold_until = model.cycle;
    supply_manual = 1'b1;
    pwr_d_good = 1'b0;
    #(width);
    if (pwr_d_en !== 1'b0) fail($sformatf("pwr_d_en still high %0.1f ns into a drop of pwr_d_good", width));
    pwr_d_good = 1'b1;
    note($sformatf("pwr_d_good low for %0.1f ns after the edge of cycle %0d", width, drop_cycle));
  endtask

  // Hold pwr_d_good low from lead ns before the clk edge of cycle low_cycle to lag ns after it, so that the first
  // synchronizer stage samples it low at that edge only
  task automatic supply_low_sample(input longint low_cycle, input real lead, input real lag);
    while (model.cycle < low_cycle - 2) @(negedge clk);
    @(posedge clk);
    #(clk_period_ns - lead);
    if (pwr_d_good !== 1'b1) fail("pwr_d_good low before its short low");
    en_hold_until = model.cycle;
    supply_manual = 1'b1;
    pwr_d_good = 1'b0;
    @(posedge clk);
    #(lag);
    pwr_d_good = 1'b1;
    note($sformatf("pwr_d_good sampled low at the edge of cycle %0d only", low_cycle));
  endtask

  // Band D power cycle, a stored setting, unexpected losses, short drops and rises of pwr_d_good, and request
  // collisions
  task automatic run_bandd_cycle();
    logic [31:0] data;
    logic [31:0] status;
    longint      nonzero_before;
    longint      drop_edge;
    longint      write_first;
    longint      write_last;
    longint      status_first;
    longint      status_last;
    int          drop_step [5] = '{-1, -1, 4, 9, 200};
    real         drop_width [5] = '{0.5, 4.5, 2.0, 3.0, 1.0};
    int          low_step [5] = '{4, 5, 3, 3, 3};
    real         low_lead [5] = '{2.0, 6.0, 6.5, 5.0, 1.0};
    real         low_lag [5] = '{2.0, 1.0, 0.5, 6.0, 1.0};
    bit          ok;

    watchdog_cycles = 40000;
    bring_up(1'b1, 32'd4);
    reg_write_safe(ADDR_VALID_FRAMES, 32'd4);
    set_all_bands(CFG_ADAPT);
    noise_on(8192, 4);
    wait_ready(4'hF);
    wait_frames(3);

    note("power-down request");
    band_d_power_down();
    wait_cycles(16);
    lane_d_off_check = 1'b1;
    reg_write_safe(ADDR_BAND_CFG + 8'd3, CFG_NEAR);
    reg_write_safe(ADDR_WEIGHT_CLEAR, 32'h8);
    wait_frames(2);
    lane_d_off_check = 1'b0;

    note("power-up with the setting written while off");
    nonzero_before = lane_nonzero[3];
    band_d_power_up();
    reg_read_expect(ADDR_BAND_CFG + 8'd3, 32'h3FF, CFG_NEAR, data);
    wait_frames(12);
    if (lane_nonzero[3] - nonzero_before < 40) fail("band D output stays at 0 after power-up");

    note("power-up request while on, then both requests at once");
    reg_write(ADDR_BANDD_CTRL, 32'h1);
    wait_frames(1);
    reg_read_expect(ADDR_BANDD_STATUS, 32'h1F, 32'h14, data);
    reg_write(ADDR_BANDD_CTRL, 32'h3);
    while (pwr_d_en !== 1'b0) @(negedge clk);
    wait_cycles(20);
    reg_read_expect(ADDR_BANDD_STATUS, 32'h17, 32'h00, data);

    note("power-down request while waiting for pwr_d_good");
    supply_up_delay = 400;
    reg_write(ADDR_BANDD_CTRL, 32'h1);
    reg_read_expect(ADDR_BANDD_STATUS, 32'h17, 32'h11, data);
    reg_write(ADDR_BANDD_CTRL, 32'h2);
    while (pwr_d_en !== 1'b0) @(negedge clk);
    wait_cycles(20);
    reg_read_expect(ADDR_BANDD_STATUS, 32'h17, 32'h00, data);
    supply_up_delay = 37;

    band_d_power_up();
    wait_frames(6);

    note("unexpected loss of VDD_D");
    supply_fault = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (pwr_d_en !== 1'b0) fail("pwr_d_en still high after pwr_d_good fell");
    wait_cycles(16);
    lane_d_off_check = 1'b1;
    reg_read_expect(ADDR_BANDD_STATUS, 32'h1F, 32'h08, data);
    wait_frames(2);
    supply_fault = 1'b0;
    wait_frames(1);
    lane_d_off_check = 1'b0;

    note("power-up after the loss");
    band_d_power_up();
    reg_read_expect(ADDR_BANDD_STATUS, 32'h1F, 32'h14, data);
    wait_frames(6);

    // Steps counted from the edge that first samples pwr_d_good high; -1 drops it with band D on
    note("short drops of pwr_d_good with band D on, in step 2 once armed and in step 3");
    for (int i = 0; i < 5; i++) begin
      if (drop_step[i] < 0) begin
        if (i > 0) band_d_power_up();
        reg_read_expect(ADDR_BANDD_STATUS, 32'h3F, 32'h34, data);
        drop_edge = model.cycle + 2;
      end else begin
        reg_write(ADDR_BANDD_CTRL, 32'h1);
        wait (pwr_d_good === 1'b1);
        @(posedge clk);
        #1;
        drop_edge = model.cycle + drop_step[i];
      end
      supply_drop(drop_edge, drop_width[i]);
      wait_cycles(8);
      lane_d_off_check = 1'b1;
      reg_read_expect(ADDR_BANDD_STATUS, 32'h3F, 32'h28, data);
      supply_manual = 1'b0;
      wait_cycles(16);
      lane_d_off_check = 1'b0;
    end

    note("power-up after the short drops");
    nonzero_before = lane_nonzero[3];
    band_d_power_up();
    wait_frames(6);
    if (lane_nonzero[3] - nonzero_before < 16) fail("band D output stays at 0 after the short drops");

    // The board raises pwr_d_good at a falling clk edge, so the first stage samples it high at the next edge
    note("pwr_d_good high for one and for two cycles while band D waits in step 1");
    for (int cycles = 1; cycles <= 2; cycles++) begin
      band_d_power_down();
      supply_manual = 1'b1;
      pwr_d_good = 1'b0;
      reg_write(ADDR_BANDD_CTRL, 32'h1);
      wait_cycles(8);
      pwr_d_good = 1'b1;
      drop_edge = model.cycle + 1;
      wait_cycles(cycles);
      pwr_d_good = 1'b0;
      note($sformatf("pwr_d_good sampled high from cycle %0d for %0d cycles", drop_edge, cycles));
      wait_cycles(12);
      if (pwr_d_en !== 1'b1) fail("pwr_d_en fell after a short rise of pwr_d_good");
      reg_read_expect(ADDR_BANDD_STATUS, 32'h3F, 32'h11, data);
      supply_manual = 1'b0;
      wait_band_d_on();
    end

    // Steps counted from the edge that first samples pwr_d_good high. A low sample at step 3 is still in the
    // synchronizer when the loss path arms at step 4, so it is a loss although pwr_d_good is high again by then.
    note("pwr_d_good sampled low once in step 2, from the last edge before the loss path arms");
    band_d_power_down();
    supply_manual = 1'b1;
    pwr_d_good = 1'b0;
    for (int i = 0; i < 5; i++) begin
      reg_write(ADDR_BANDD_CTRL, 32'h1);
      reg_read_expect(ADDR_BANDD_STATUS, 32'h3F, 32'h11, data);
      wait_cycles(4);
      pwr_d_good = 1'b1;
      drop_edge = model.cycle + 1;
      supply_low_sample(drop_edge + low_step[i], low_lead[i], low_lag[i]);
      wait_cycles(2);
      if (pwr_d_en !== 1'b0) fail($sformatf("pwr_d_en still high after a low sample at step %0d", low_step[i]));
      wait_cycles(8);
      lane_d_off_check = 1'b1;
      reg_read_expect(ADDR_BANDD_STATUS, 32'h3F, 32'h28, data);
      pwr_d_good = 1'b0;
      wait_cycles(16);
      lane_d_off_check = 1'b0;
    end
    supply_manual = 1'b0;
    band_d_power_up();
    reg_read_expect(ADDR_BANDD_STATUS, 32'h3F, 32'h34, data);

    // The write lands 13 or 14 cycles after reg_req rises; a POWER_UP met by the loss is ignored, and one
    // performed after the loss reset is taken
    note("POWER_UP written while band D is on, pwr_d_good falling around the write");
    for (int fall = 9; fall <= 16; fall++) begin
      en_hold = 1'b1;
      reg_raise(1'b1, ADDR_BANDD_CTRL, 32'h1);
      write_first = reg_first;
      while (model.cycle < write_first + fall - 1) @(negedge clk);
      supply_fault = 1'b1;
      pwr_d_good = 1'b0;
      reg_wait_ack(data);
      write_last = reg_last;
      reg_lower();
      wait_cycles(4);
      reg_raise(1'b0, ADDR_BANDD_STATUS, 32'd0);
      reg_wait_ack(status);
      status_first = reg_first;
      status_last = reg_last;
      reg_lower();
      note($sformatf("pwr_d_good low from cycle %0d, write in cycles %0d to %0d, BANDD_STATUS 0x%02h",
                     write_first + fall, write_first, write_last, status));
      if (status[4:0] == 5'h11) begin
        note("power-up taken after the loss");
        model_write(ADDR_BANDD_CTRL, 32'h1, model.bandd_loss_cycle + 1, write_last);
      end else if (status[4:0] == 5'h08) begin
        note("power-up ignored, loss recorded");
      end else begin
        fail($sformatf("BANDD_STATUS 0x%02h after a POWER_UP met by a loss, expected 0x08 or 0x11", status));
      end
      model_read_ok(ADDR_BANDD_STATUS, status, status_first, status_last, ok);
      if (!ok) fail($sformatf("read of BANDD_STATUS returned 0x%02h, model holds 0x%02h", status,
                              model.reg_value(ADDR_BANDD_STATUS)));
      en_hold = 1'b0;
      en_hold_until = model.cycle;
      supply_fault = 1'b0;
      if (status[4:0] == 5'h11) wait_band_d_on();
      else band_d_power_up();
    end
    wait_frames(4);
  endtask

  // Applied gain of one carrier rising to its requested gain
  task automatic run_gain_rise(input int band, input int peak, input int shift, input int request, input int max_frames);
    logic [31:0] data;
    logic [31:0] iso;
    int          carrier;
    int          g;
    longint      ready_cycle;
    longint      frame = 0;
    bit          power_noted = 1'b0;
    real         power;
    real         linear;

    void'($value$plusargs("frames=%d", max_frames));
    carrier = 4 * band;
    watchdog_cycles = 6000 + longint'(max_frames) * 200;
    bring_up(1'b0, 32'd4);
    reg_write_safe(ADDR_REQ_GAIN + 8'(carrier), 32'(request));
    reg_write_safe(ADDR_VALID_FRAMES, 32'd4);
    reg_write_safe(ADDR_BAND_CFG + 8'(band), CFG_ADAPT);
    noise_peak[band] = peak;
    coupling_shift[band] = shift;
    wait_ready(4'h7);
    ready_cycle = model.cycle;

    g = 0;
    while (g != request && frame < max_frames) begin
      wait_frames(2);
      frame = (model.cycle - ready_cycle) / FRAME;
      reg_read(ADDR_APPLIED_GAIN + 8'(carrier), data);
      g = field12(data);
      reg_read(ADDR_ISOLATION + 8'(carrier), iso);
      note($sformatf("frame %0d: applied gain %0d, isolation %0d", frame, g, field13(iso)));
      if (!power_noted && frame >= 16) begin
        power_noted = 1'b1;
        linear = real'(data[31:16]) / 256.0;
        reg_read(ADDR_INTEGRATOR + 8'(2 * (16 * band + 5)), data);
        power = real'(data[25:0]) * (2.0 ** real'(data[31:26])) / (2.0 ** 26) / (linear * linear);
        note($sformatf("subband 5 power ahead of the gain stage about %0.0f LSB^2", power));
      end
    end
    if (g != request) fail($sformatf("applied gain never reached the requested %0d", request));
    else $display("FIGURE frames_to_requested_gain %0d", frame);
  endtask

  // Closed loop from reset on three bands at once. Band A (coupling -60 dB)
  // must reach its requested gain and hold it, band C (a weak carrier) must
  // reach it, and band B (coupling -30 dB) must stay under the coupling's own
  // isolation minus MARGIN in every frame without ringing up to full scale.
  task automatic run_closed_loop(input int max_frames);
    localparam int REQUEST = 480;
    logic [31:0] data;
    logic [31:0] iso;
    int          peak [3] = '{512, 512, 61};
    int          shift [3] = '{10, 5, 10};
    int          g [3];
    int          cap;
    int          highest = -768;
    longint      highest_frame = -1;
    longint      reached [3] = '{-1, -1, -1};
    longint      ready_cycle;
    longint      frame = 0;
    bit          limited = 1'b0;

    void'($value$plusargs("frames=%d", max_frames));
    watchdog_cycles = 6000 + longint'(max_frames) * 200;
    cap = int'($floor(16.0 * 20.0 * $log10(2.0 ** real'(shift[1])) + 0.5)) - 240;
    bring_up(1'b0, 32'd4);
    reg_write_safe(ADDR_VALID_FRAMES, 32'd4);
    for (int b = 0; b < 3; b++) begin
      reg_write_safe(ADDR_REQ_GAIN + 8'(4 * b), 32'(REQUEST));
      reg_write_safe(ADDR_BAND_CFG + 8'(b), CFG_ADAPT);
      noise_peak[b] = peak[b];
      coupling_shift[b] = shift[b];
    end
    wait_ready(4'h7);
    ready_cycle = model.cycle;
    note($sformatf("band B coupling 2^-%0d, gain cap from the coupling %0d", shift[1], cap));

    while (frame < max_frames && !(reached[0] >= 0 && frame - reached[0] >= 24 && reached[2] >= 0)) begin
      wait_frames(2);
      frame = (model.cycle - ready_cycle) / FRAME;
      for (int b = 0; b < 3; b++) begin
        reg_read(ADDR_APPLIED_GAIN + 8'(4 * b), data);
        g[b] = field12(data);
      end

      // Band A reaches the request and holds it
      if (reached[0] < 0 && g[0] == REQUEST) begin
        reached[0] = frame;
        note($sformatf("band A reached the requested gain at frame %0d", frame));
      end else if (reached[0] >= 0 && g[0] != REQUEST) begin
        fail($sformatf("band A applied gain left the requested gain: %0d at frame %0d", g[0], frame));
      end

      // Band C reaches the request
      if (reached[2] < 0 && g[2] == REQUEST) begin
        reached[2] = frame;
        note($sformatf("band C reached the requested gain at frame %0d", frame));
      end

      // Band B stays under the coupling's cap
      if (g[1] > highest) begin
        highest = g[1];
        highest_frame = frame;
      end
      if (g[1] > cap) fail($sformatf("band B applied gain %0d above the coupling's cap %0d at frame %0d", g[1], cap, frame));

      if (frame % 64 < 2) begin
        reg_read(ADDR_ISOLATION + 8'(4), iso);
        if (iso[16] && field13(iso) - 240 < REQUEST) limited = 1'b1;
        note($sformatf("frame %0d: applied gains %0d %0d %0d, band B isolation %0d", frame, g[0], g[1], g[2],
                       field13(iso)));
      end
      if (errors > 20) break;
    end

    if (reached[0] < 0) fail("band A applied gain never reached the requested gain");
    if (reached[2] < 0) fail("band C applied gain never reached the requested gain");
    if (lane_full_scale[1] != 0) fail($sformatf("band B output reached full scale %0d times", lane_full_scale[1]));
    if (!limited) fail("band B carrier never limited by its isolation");
    $display("FIGURE band_a_frames_to_requested_gain %0d", reached[0]);
    $display("FIGURE band_c_frames_to_requested_gain %0d", reached[2]);
    note($sformatf("band B highest gain %0d at frame %0d, cap %0d", highest, highest_frame, cap));
    $display("FIGURE band_b_highest_gain %0d", highest);
    $display("FIGURE band_b_gain_cap %0d", cap);
  endtask

  // Register map: reset values, read-back, unlisted addresses, start gains, carrier maps and clamped settings
  task automatic run_registers();
    logic [31:0] data;
    logic [7:0]  rw_addr [10] = '{ADDR_MARGIN, ADDR_START_GAIN, ADDR_STEP, ADDR_OUT_FLOOR, ADDR_RES_FLOOR, ADDR_VALID_FRAMES,
                                  ADDR_CARRIER_MAP + 8'd1, ADDR_REQ_GAIN + 8'd9, ADDR_BAND_CFG + 8'd2, ADDR_LEAK};
    logic [31:0] rw_value [10] = '{32'hFFFF_FD55, 32'hFFFF_F9C3, 32'hFFFF_FF21, 32'hFFFF_F1E2, 32'hFFFF_F1F0,
                                   32'hFFFF_FF07, 32'h1234_5678, 32'hFFFF_F8F8, 32'hFFFF_FD3B, 32'hFFFF_FFF5};

    watchdog_cycles = 28000;
    reset_release();

    note("reset values of every register");
    reg_read_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h5346_4301, data);
    for (int a = 1; a < 128; a++) reg_read(8'(a), data);
    for (int a = 128; a < 256; a += 37) reg_read(8'(a), data);

    note("writes to unlisted and read-only addresses");
    reg_write(8'h11, 32'hFFFF_FFFF);
    reg_write(8'h17, 32'hA5A5_A5A5);
    reg_write(8'h55, 32'h0000_0001);
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_SMP_EMPTY, 32'h1234);
    reg_write(ADDR_APPLIED_GAIN + 8'd3, 32'h1FF);
    reg_read_expect(8'h11, 32'hFFFF_FFFF, 32'h0, data);
    reg_read_expect(8'h17, 32'hFFFF_FFFF, 32'h0, data);
    reg_read_expect(8'h55, 32'hFFFF_FFFF, 32'h0, data);
    reg_read_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h5346_4301, data);
    reg_read_expect(ADDR_SMP_EMPTY, 32'hFFFF_FFFF, 32'h0, data);

    note("read-back of every field width");
    for (int i = 0; i < 10; i++) begin
      reg_write(rw_addr[i], rw_value[i]);
      reg_read(rw_addr[i], data);
    end
    reg_write(ADDR_WEIGHT_CLEAR, 32'hF);
    reg_read_expect(ADDR_WEIGHT_CLEAR, 32'hFFFF_FFFF, 32'h0, data);

    start_traffic(1'b1, 32'd3);
    wait_ready(4'hF);
    check_start_limits(100);
    check_start_limits(1500);

    note("four carriers a band with their own requested gains");
    reg_write_safe(ADDR_MARGIN, 32'd240);
    reg_write_safe(ADDR_START_GAIN, 32'h0);
    reg_write_safe(ADDR_STEP, 32'd32);
    reg_write_safe(ADDR_OUT_FLOOR, 32'd482);
    reg_write_safe(ADDR_RES_FLOOR, 32'd482);
    reg_write_safe(ADDR_VALID_FRAMES, 32'd3);
    reg_write_safe(ADDR_CARRIER_MAP, 32'hFFAA_5500);
    reg_write_safe(ADDR_CARRIER_MAP + 8'd1, 32'h1B1B_1B1B);
    reg_write_safe(ADDR_CARRIER_MAP + 8'd2, 32'h0F5A_A5F0);
    reg_write_safe(ADDR_CARRIER_MAP + 8'd3, 32'hE4E4_E4E4);
    for (int n = 0; n < 16; n++) reg_write_safe(ADDR_REQ_GAIN + 8'(n), 32'((n % 4) * 48 - 48) & 32'hFFF);
    note("settings out of range: mu below 8, d of 0, 14 and 15");
    reg_write_safe(ADDR_BAND_CFG, 32'h1F3);
    reg_write_safe(ADDR_BAND_CFG + 8'd1, 32'h105);
    reg_write_safe(ADDR_BAND_CFG + 8'd2, CFG_ADAPT);
    reg_write_safe(ADDR_BAND_CFG + 8'd3, 32'h1E8);
    reg_read_expect(ADDR_BAND_CFG, 32'h3FF, 32'h1F3, data);
    noise_on(4096, 4);
    noise_peak[2] = 1024;
    wait_frames(12);

    note("carrier results");
    for (int n = 0; n < 16; n++) begin
      reg_read(ADDR_APPLIED_GAIN + 8'(n), data);
      reg_read(ADDR_ISOLATION + 8'(n), data);
    end
    noise_peak[2] = 6144;
    reg_write_safe(ADDR_OUT_FLOOR, 32'd4000);
    wait_frames(6);
    for (int n = 0; n < 16; n++) reg_read(ADDR_ISOLATION + 8'(n), data);
  endtask

  // Gains of invalid carriers: min(START_GAIN, REQ_GAIN), clamped to -768 .. 767
  task automatic check_start_limits(input int start_gain);
    logic [31:0] data;
    int          request [16] = '{130, 99, 100, 101, -1, 2047, -2048, 228, 356, -100, 612, 0, 767, 768, -769, 700};
    int          expected;

    note($sformatf("invalid carriers with START_GAIN %0d", start_gain));
    reg_write_limiter(ADDR_VALID_FRAMES, 32'd255);
    reg_write_limiter(ADDR_START_GAIN, 32'(start_gain) & 32'hFFF);
    for (int n = 0; n < 16; n++) reg_write_limiter(ADDR_REQ_GAIN + 8'(n), 32'(request[n]) & 32'hFFF);
    wait_frames(3);
    for (int n = 0; n < 16; n++) begin
      expected = start_gain < request[n] ? start_gain : request[n];
      if (expected > 767) expected = 767;
      if (expected < -768) expected = -768;
      reg_read(ADDR_APPLIED_GAIN + 8'(n), data);
      if (field12(data) != expected) begin
        fail($sformatf("carrier %0d applied gain %0d, expected %0d from START_GAIN %0d and REQ_GAIN %0d",
                       n, field12(data), expected, start_gain, request[n]));
      end
    end
  endtask

  // Test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mismatch_lines=%d", mismatch_lines));
    rng_state ^= longint'(unsigned'(seed)) * 64'hD1B54A32D192ED03;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 16; i++) begin
        out_history_re[b][i] = 0;
        out_history_im[b][i] = 0;
      end
    end
    $display("BENCH test=%s seed=%0d clk=%0.3f ns", test_name, seed, clk_period_ns);
    case (test_name)
      "workload": run_workload();
      "rst_core": run_rst_core();
      "rst_reg": run_rst_reg();
      "reg_collide": run_reg_collide();
      "limiter": run_limiter();
      "slip": run_slip();
      "integ_read": run_integ_read();
      "bandd_cycle": run_bandd_cycle();
      "closed_loop": run_closed_loop(3200);
      "weak_carrier": run_gain_rise(1, 61, 10, 96, 300);
      "registers": run_registers();
      "relock_tone": run_relock_tone();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
