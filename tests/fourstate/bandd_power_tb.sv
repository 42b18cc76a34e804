// Band D power cycle on the top's netlist

`timescale 1ns/1ps

module bandd_power_tb;

  // Register map
  localparam logic [7:0] ADDR_STATUS       = 8'h01;
  localparam logic [7:0] ADDR_BANDD_CTRL   = 8'h04;
  localparam logic [7:0] ADDR_BANDD_STATUS = 8'h05;
  localparam logic [7:0] ADDR_LEAK         = 8'h06;
  localparam logic [7:0] ADDR_VALID_FRAMES = 8'h0C;
  localparam logic [7:0] ADDR_BAND_CFG     = 8'h18;
  localparam logic [31:0] CFG_ADAPT = 32'h1A8;

  // Grid timing in clk cycles from the capture of a frame's first sample
  localparam int SLOT = 20;
  localparam int FRAME = 160;
  localparam int CANCELLER_START = 118;
  localparam int SAFE_OPEN = 152;
  localparam int SAFE_CLOSE = FRAME + CANCELLER_START - 64 - 8;
  localparam longint CYCLE_LIMIT = 50000;

  // Clocks; reg_clk at an odd phase against clk
  real  clk_period_ns = 7.142;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial forever #(clk_period_ns / 2.0) clk = ~clk;

  initial begin
    #13.3;
    forever #25.0 reg_clk = ~reg_clk;
  end

  // Ports
  logic             rst_n;
  logic             reg_rst_n;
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

  // Any X or Z bit. Icarus 13 reports $isunknown of a concatenation of hierarchical names wrongly.
  `define UNKNOWN(signal) ((^(signal)) === 1'bx)

  // Forces, releases and flop outputs read from the netlist
  `include "fourstate_probes.svh"

  // Step the model with the inputs as the design samples them
  always @(posedge clk) begin
    model.step(rst_n, in_valid, in_re, in_im, pwr_d_good, pwr_d_good !== 1'b1);
  end

  // Run state
  string  case_name = "request";
  int     errors = 0;
  int     mismatches = 0;
  bit     check_on = 1'b0;
  bit     outputs_on = 1'b0;
  bit     ambiguous_reported = 1'b0;
  bit     en_hold = 1'b0;
  longint en_hold_until = -1;
  bit     lane_d_hold = 1'b0;
  longint lane_d_zero_until = -1;
  bit     band_d_off = 1'b0;
  longint off_cycles = 0;
  longint off_input_checks = 0;
  longint nonzero [4] = '{0, 0, 0, 0};
  longint compared [4] = '{0, 0, 0, 0};
  bit     state_watch = 1'b0;
  logic [STATE_BITS-1:0] state_known;
  int     state_unknown_at_start = 0;
  int     state_lost = 0;

  task automatic note(input string text);
    $display("[%0d] %s", model.cycle, text);
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("[%0d] ERROR: %s", model.cycle, text);
  endtask

  task automatic mismatch(input string text);
    mismatches++;
    if (mismatches <= 10) $display("[%0d] MISMATCH %s", model.cycle, text);
  endtask

  // Stimulus generator (xorshift64*)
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

  // Sample source: noise on every band with the output coupled back at -24 dB
  bit     source_on = 1'b0;
  int     source_count = 0;
  int     noise_peak = 0;
  int     coupling_shift = 0;
  int     coupling_delay = 3;
  longint grid_origin = -1;
  longint grid_hold_until = 0;
  int     out_history_re [4][16];
  int     out_history_im [4][16];
  int     out_count = 0;

  function automatic int coupled(input int band, input bit imaginary);
    int value;
    if (coupling_shift == 0) return 0;
    value = imaginary ? out_history_im[band][(out_count - 1 - coupling_delay) & 15]
                      : out_history_re[band][(out_count - 1 - coupling_delay) & 15];
    return (value + (1 << (coupling_shift - 1))) >>> coupling_shift;
  endfunction

  task automatic emit_sample();
    int re;
    int im;
    in_valid = 1'b1;
    for (int b = 0; b < 4; b++) begin
      re = coupled(b, 1'b0);
      im = coupled(b, 1'b1);
      if (noise_peak > 0) begin
        re += random_range(-noise_peak, noise_peak - 1);
        im += random_range(-noise_peak, noise_peak - 1);
      end
      in_re[b] = 14'(saturate(re, 14));
      in_im[b] = 14'(saturate(im, 14));
    end
    if (grid_origin < 0 && model.cycle + 1 >= grid_hold_until) grid_origin = model.cycle + 1;
  endtask

  task automatic drive_source();
    in_valid = 1'b0;
    if (!source_on) return;
    if (source_count == 0) emit_sample();
    source_count = (source_count + 1) % SLOT;
  endtask

  // Board supply of band D; a fault holds pwr_d_good low
  int supply_up_delay = 37;
  int supply_down_delay = 5;
  bit supply_fault = 1'b0;
  int en_high_cycles = 0;
  int en_low_cycles = 0;

  task automatic drive_supply();
    if (pwr_d_en === 1'b1) begin
      en_high_cycles++;
      en_low_cycles = 0;
    end else begin
      en_low_cycles++;
      en_high_cycles = 0;
    end
    if (supply_fault) pwr_d_good = 1'b0;
    else if (en_high_cycles >= supply_up_delay) pwr_d_good = 1'b1;
    else if (en_low_cycles >= supply_down_delay) pwr_d_good = 1'b0;
  endtask

  // Band D is off while its supply is: outputs forced to X, inputs checked
  task automatic follow_supply();
    if (!band_d_off && pwr_d_good === 1'b0 && model.cycle > 20 && rst_n === 1'b1 && check_on) begin
      force_band_d_outputs();
      lose_band_d_memories();
      band_d_off = 1'b1;
      note($sformatf("VDD_D off: %0d output nets of u_band_d forced to X, its memories filled with X", FORCED_NETS));
    end else if (band_d_off && pwr_d_good === 1'b1) begin
      release_band_d_outputs();
      band_d_off = 1'b0;
      note($sformatf("VDD_D on: u_band_d outputs released after %0d cycles off", off_cycles));
    end
  endtask

  // The memories of band D lose their contents with the supply
  task automatic lose_band_d_memories();
    for (int word = 0; word < 256; word++) begin
      dut.u_band_d.u_rtl.u_states.u_ram.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = 'x;
      dut.u_band_d.u_rtl.u_history.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[word] = 'x;
      dut.u_band_d.u_rtl.u_weights.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[word] = 'x;
    end
    dut.u_band_d.u_rtl.u_states.u_ram.i_SRAM_2P_behavioral_bm_bist.dr_a_r = 'x;
    dut.u_band_d.u_rtl.u_states.u_ram.i_SRAM_2P_behavioral_bm_bist.dr_b_r = 'x;
    dut.u_band_d.u_rtl.u_history.u_ram.i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
    dut.u_band_d.u_rtl.u_weights.u_ram.i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
  endtask

  // Compare, check, then drive, once per cycle at the falling clk edge
  always @(negedge clk) begin
    if (check_on) compare_ports();
    if (outputs_on) check_outputs_known();
    if (band_d_off) check_band_d_off();
    if (state_watch) check_state_known();
    if (model.ambiguous && !ambiguous_reported) begin
      ambiguous_reported = 1'b1;
      fail("the reference model reports an ambiguous case (see its MODEL AMBIGUOUS line)");
    end
    observe_outputs();
    drive_supply();
    follow_supply();
    drive_source();
  end

  // Band D's clock and inputs between the edges too
  always @(posedge clk) begin
    if (band_d_off) check_band_d_inputs();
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
    slot = out_valid === 1'b1 || model.out_valid === 1'b1;
    for (int b = 0; b < 4 && slot; b++) begin
      expected_re = model.out_re[16 * b +: 16];
      expected_im = model.out_im[16 * b +: 16];
      if (out_re[b] === expected_re && out_im[b] === expected_im) begin
        compared[b]++;
      end else if (!(b == 3 && (lane_d_hold || model.cycle <= lane_d_zero_until)
                     && out_re[b] === 16'd0 && out_im[b] === 16'd0)) begin
        mismatch($sformatf("band %0s expected (%0d, %0d) got (%0d, %0d)", b == 3 ? "D" : b == 2 ? "C" : b == 1 ? "B" : "A",
                           $signed(expected_re), $signed(expected_im), $signed(out_re[b]), $signed(out_im[b])));
      end
    end
    if (slot && band_d_off && (out_re[3] !== 16'd0 || out_im[3] !== 16'd0)) begin
      fail($sformatf("band D lane shows (%0d, %0d) while VDD_D is off", $signed(out_re[3]), $signed(out_im[3])));
    end
  endtask

  // Every top output known once the resets have acted
  task automatic check_outputs_known();
    if (`UNKNOWN(out_valid)) fail("out_valid is X");
    if (`UNKNOWN(out_re) || `UNKNOWN(out_im)) fail($sformatf("a lane output is X: %h %h", out_re, out_im));
    if (`UNKNOWN(reg_ack)) fail("reg_ack is X");
    if (`UNKNOWN(reg_rdata)) fail($sformatf("reg_rdata is X: %h", reg_rdata));
    if (`UNKNOWN(pwr_d_en)) fail("pwr_d_en is X");
    if (`UNKNOWN(scan_out)) fail($sformatf("scan_out is X: %b", scan_out));
  endtask

  // Band D inputs at 0 and its output nets at X while its supply is off
  task automatic check_band_d_off();
    int known;
    off_cycles++;
    check_band_d_inputs();
    known = forced_known();
    if (known != 0) fail($sformatf("%0d forced band D output nets read known", known));
  endtask

  task automatic check_band_d_inputs();
    off_input_checks++;
    if (dut.u_band_d.clk !== 1'b0) fail($sformatf("band D clk reads %b while off", dut.u_band_d.clk));
    if (dut.u_band_d.rst_n !== 1'b0) fail($sformatf("band D rst_n reads %b while off", dut.u_band_d.rst_n));
    if (dut.u_band_d.scan_en !== 1'b0) fail("band D scan_en not 0 while off");
    if (dut.u_band_d.test_mode !== 1'b0) fail("band D test_mode not 0 while off");
    if (dut.u_band_d.scan_in !== '0) fail($sformatf("band D scan_in reads %b while off", dut.u_band_d.scan_in));
    if (dut.u_band_d.smp_valid !== 1'b0) fail($sformatf("band D smp_valid reads %b while off", dut.u_band_d.smp_valid));
    if (dut.u_band_d.smp_frame !== 1'b0) fail($sformatf("band D smp_frame reads %b while off", dut.u_band_d.smp_frame));
    if (dut.u_band_d.smp_re !== '0) fail($sformatf("band D smp_re reads %h while off", dut.u_band_d.smp_re));
    if (dut.u_band_d.smp_im !== '0) fail($sformatf("band D smp_im reads %h while off", dut.u_band_d.smp_im));
    if (dut.u_band_d.gain_valid !== 1'b0) fail($sformatf("band D gain_valid reads %b while off", dut.u_band_d.gain_valid));
    if (dut.u_band_d.gain_sub !== '0) fail($sformatf("band D gain_sub reads %h while off", dut.u_band_d.gain_sub));
    if (dut.u_band_d.gain_val !== '0) fail($sformatf("band D gain_val reads %h while off", dut.u_band_d.gain_val));
    if (dut.u_band_d.cfg_valid !== 1'b0) fail($sformatf("band D cfg_valid reads %b while off", dut.u_band_d.cfg_valid));
    if (dut.u_band_d.cfg_addr !== '0) fail($sformatf("band D cfg_addr reads %h while off", dut.u_band_d.cfg_addr));
    if (dut.u_band_d.cfg_data !== '0) fail($sformatf("band D cfg_data reads %h while off", dut.u_band_d.cfg_data));
  endtask

  // Flops of the top known when band D goes down must stay known
  task automatic snapshot_state();
    int group_total [STATE_GROUPS];
    int group_unknown [STATE_GROUPS];
    for (int g = 0; g < STATE_GROUPS; g++) begin
      group_total[g] = 0;
      group_unknown[g] = 0;
    end
    state_unknown_at_start = 0;
    for (int i = 0; i < STATE_BITS; i++) begin
      state_known[i] = !`UNKNOWN(state_q[i]);
      group_total[state_group(i)]++;
      if (!state_known[i]) begin
        state_unknown_at_start++;
        group_unknown[state_group(i)]++;
      end
    end
    for (int g = 0; g < STATE_GROUPS; g++) begin
      if (group_unknown[g] > 0) begin
        note($sformatf("not yet loaded: %0d of %0d bits of %s", group_unknown[g], group_total[g], group_name(g)));
      end
    end
    note($sformatf("%0d of %0d state bits of the top known before power-down, and watched from here",
                   STATE_BITS - state_unknown_at_start, STATE_BITS));
    state_watch = 1'b1;
  endtask

  task automatic check_state_known();
    if (!`UNKNOWN(state_q & state_known)) return;
    for (int i = 0; i < STATE_BITS; i++) begin
      if (state_known[i] && `UNKNOWN(state_q[i])) begin
        state_known[i] = 1'b0;
        state_lost++;
        fail($sformatf("state bit went X: %s", state_name(i)));
      end
    end
  endtask

  task automatic observe_outputs();
    if (out_valid !== 1'b1) return;
    for (int b = 0; b < 4; b++) begin
      out_history_re[b][out_count & 15] = int'($signed(out_re[b]));
      out_history_im[b][out_count & 15] = int'($signed(out_im[b]));
      if (out_re[b] != 0 || out_im[b] != 0) nonzero[b]++;
    end
    out_count++;
  endtask

  // Grid phase of the next clk edge
  function automatic int phase_next();
    if (grid_origin < 0) return -1;
    return int'((model.cycle + 1 - grid_origin) % FRAME);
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
        fail($sformatf("grid phase %0d not reached", phase));
        return;
      end
    end while (phase_next() != phase);
  endtask

  // Register port master, driven and sampled at the falling reg_clk edge
  longint reg_first;
  longint reg_last;

  task automatic port_access(input logic we, input logic [7:0] addr, input logic [31:0] data,
                             output logic [31:0] result);
    int guard = 0;
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_first = model.cycle + 1;
    do begin
      @(negedge reg_clk);
      guard++;
    end while (reg_ack !== 1'b1 && guard < 600);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address 0x%02h", addr));
    result = reg_rdata;
    reg_last = model.cycle;
  endtask

  task automatic port_lower();
    int guard = 0;
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
      guard++;
    end while (reg_ack !== 1'b0 && guard < 600);
    if (reg_ack !== 1'b0) fail("reg_ack stays high after reg_req fell");
  endtask

  // Hold the pwr_d_en and band D lane comparisons that a power request in flight can change
  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          power_request;
    power_request = addr == ADDR_BANDD_CTRL;
    if (power_request) begin
      en_hold = 1'b1;
      lane_d_hold = data[1];
    end
    port_access(1'b1, addr, data, unused);
    model.reg_write(addr, data, reg_first, reg_last);
    if (power_request) begin
      en_hold = 1'b0;
      en_hold_until = model.cycle;
      lane_d_hold = 1'b0;
      if (data[1]) lane_d_zero_until = reg_last + 32;
    end
    port_lower();
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    port_access(1'b0, addr, 32'd0, data);
    if (!model.reg_read_ok(addr, data, reg_first, reg_last)) begin
      fail($sformatf("read of 0x%02h in cycles %0d to %0d returned 0x%08h, model holds 0x%08h",
                     addr, reg_first, reg_last, data, model.reg_value(addr)));
    end
    port_lower();
  endtask

  task automatic reg_read_expect(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, expected, mask));
    end else begin
      note($sformatf("read of 0x%02h returned 0x%08h", addr, data));
    end
  endtask

  // Place a write after the limiter capture and clear of the next canceller frame start
  task automatic reg_write_safe(input logic [7:0] addr, input logic [31:0] data);
    int phase;
    phase = phase_next();
    if (phase < 0) fail("placed write without a locked grid");
    else if (!(phase >= SAFE_OPEN || phase + FRAME <= SAFE_CLOSE - 60)) wait_phase(SAFE_OPEN);
    reg_write(addr, data);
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
    logic [31:0] status;
    int guard = 0;
    reg_write(ADDR_BANDD_CTRL, 32'h1);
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

  // Reset both domains from unknown, then release them
  task automatic reset_release();
    #1;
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
    grid_origin = -1;
    grid_hold_until = model.cycle + 6;
    note("resets released");
  endtask

  // Workload on all four bands with band D powered and every subband adapting
  task automatic bring_up();
    reset_release();
    wait_cycles(8);
    source_count = 0;
    source_on = 1'b1;
    note("sample source running");
    outputs_on = 1'b1;
    reg_write(ADDR_LEAK, 32'd4);
    band_d_power_up();
    reg_write_safe(ADDR_VALID_FRAMES, 32'd4);
    for (int b = 0; b < 4; b++) reg_write_safe(ADDR_BAND_CFG + 8'(b), CFG_ADAPT);
    noise_peak = 8192;
    coupling_shift = 4;
    wait_ready(4'hF);
    note("workload running on four bands");
    wait_frames(3);
  endtask

  // Power band D up again and see its lane match the model
  task automatic power_up_and_compare();
    longint compared_before;
    longint nonzero_before;
    band_d_power_up();
    reg_read_expect(ADDR_BANDD_STATUS, 32'h1F, 32'h14);
    compared_before = compared[3];
    nonzero_before = nonzero[3];
    wait_frames(12);
    note($sformatf("band D after power-up: %0d slots equal to the model, %0d nonzero", compared[3] - compared_before,
                   nonzero[3] - nonzero_before));
    if (nonzero[3] - nonzero_before < 40) fail("band D output stays at 0 after power-up");
  endtask

  // Case request: POWER_DOWN through BANDD_CTRL in mid-workload
  task automatic run_request();
    bring_up();
    snapshot_state();
    note("power-down request");
    reg_write(ADDR_BANDD_CTRL, 32'h2);
    while (pwr_d_en !== 1'b0) @(negedge clk);
    wait_cycles(20);
    reg_read_expect(ADDR_BANDD_STATUS, 32'h1F, 32'h00);
    if (!band_d_off) fail("VDD_D did not go off after the power-down");
    wait_frames(4);
    note("power-up request");
    power_up_and_compare();
  endtask

  // Case loss: pwr_d_good falls without a request
  task automatic run_loss();
    bring_up();
    snapshot_state();
    note("supply loss: pwr_d_good falls");
    supply_fault = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (pwr_d_en !== 1'b0) fail("pwr_d_en still high after pwr_d_good fell");
    wait_cycles(16);
    reg_read_expect(ADDR_BANDD_STATUS, 32'h1F, 32'h08);
    wait_frames(2);
    supply_fault = 1'b0;
    wait_frames(2);
    reg_read_expect(ADDR_BANDD_STATUS, 32'h1F, 32'h08);
    note("power-up request after the loss");
    power_up_and_compare();
  endtask

  task automatic finish_run();
    note($sformatf("case %s: %0d cycles, band D off %0d cycles with %0d input checks", case_name, model.cycle,
                   off_cycles, off_input_checks));
    note($sformatf("slots equal to the model: A %0d, B %0d, C %0d, D %0d", compared[0], compared[1], compared[2],
                   compared[3]));
    note($sformatf("%0d state bits watched, %0d went X; %0d mismatches, %0d errors",
                   STATE_BITS - state_unknown_at_start, state_lost, mismatches, errors));
    if (off_cycles == 0) fail("band D was never off");
    if (!state_watch) fail("the state bits were never watched");
    if (model.cycle > CYCLE_LIMIT) fail($sformatf("run took more than %0d cycles", CYCLE_LIMIT));
    if (errors == 0 && mismatches == 0 && !model.ambiguous) $display("FOURSTATE BANDD PASS");
    else $display("FOURSTATE BANDD FAIL");
    $finish;
  endtask

  // Watchdog
  initial begin
    @(posedge clk);
    while (model.cycle < CYCLE_LIMIT) @(posedge clk);
    fail($sformatf("watchdog: run still going after %0d cycles", CYCLE_LIMIT));
    finish_run();
  end

  // Case selection
  initial begin
    void'($value$plusargs("case=%s", case_name));
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 16; i++) begin
        out_history_re[b][i] = 0;
        out_history_im[b][i] = 0;
      end
    end
    $display("FOURSTATE case=%s clk=%0.3f ns", case_name, clk_period_ns);
    if (case_name == "request") run_request();
    else if (case_name == "loss") run_loss();
    else fail($sformatf("unknown case %s", case_name));
    finish_run();
  end

endmodule
