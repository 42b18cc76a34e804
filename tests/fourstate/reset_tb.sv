// Four-state reset check of the top

`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD = 7.142;
  localparam int RESET_CYCLES = 12;
  localparam int RUN_CYCLES = 1200;
  localparam int SLOT = 20;

  // Clocks; reg_clk at an odd phase against clk
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #13.3;
    forever #25.0 reg_clk = ~reg_clk;
  end

  // Ports; the resets start unknown and fall at 1 ns, so the asynchronous resets see an edge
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

  // Any X or Z bit. Icarus 13 reports $isunknown of a concatenation of hierarchical names wrongly.
  `define UNKNOWN(signal) ((^(signal)) === 1'bx)

  // Probe table, filled once a cycle
  localparam int PROBES = 128;
  string probe_name [PROBES];
  string probe_group [PROBES];
  bit    probe_unknown [PROBES];
  int    probe_first_bad [PROBES];
  int    probes = 0;
  int    probes_seen = 0;
  int    cycle = 0;
  bit    check_on = 1'b0;
  int    failures = 0;
  int    scan_failures = 0;

  task automatic probe(input string group, input string name, input bit unknown);
    if (probes == PROBES) $fatal(1, "probe table full at %s", name);
    probe_group[probes] = group;
    probe_name[probes] = name;
    if (unknown && !probe_unknown[probes]) probe_first_bad[probes] = cycle;
    probe_unknown[probes] |= unknown;
    probes++;
  endtask

  // Top outputs
  task automatic probe_top();
    probe("top", "out_valid", `UNKNOWN(out_valid));
    probe("top", "reg_ack", `UNKNOWN(reg_ack));
    probe("top", "pwr_d_en", `UNKNOWN(pwr_d_en));
    probe("scan", "scan_out", `UNKNOWN(scan_out));
  endtask

  // Sequencer and reset controls inside the top
  task automatic probe_controls();
    probe("control", "core_rst_n", `UNKNOWN(dut.core_rst_n));
    probe("control", "band_rst_n", `UNKNOWN(dut.band_rst_n));
    probe("control", "bandd_clock_en", `UNKNOWN(dut.bandd_clock_en));
    probe("control", "bandd_clk", `UNKNOWN(dut.bandd_clk));
    probe("control", "bandd_run", `UNKNOWN(dut.bandd_run));
    probe("control", "bandd_clamp_release", `UNKNOWN(dut.bandd_clamp_release));
    probe("control", "bandd_reset_release", `UNKNOWN(dut.bandd_reset_release));
    probe("control", "bandd_state", `UNKNOWN(dut.bandd_state));
    probe("control", "bandd_lost", `UNKNOWN(dut.bandd_lost));
    probe("control", "pwr_d_good_sync", `UNKNOWN(dut.pwr_d_good_sync));
    probe("control", "core_req", `UNKNOWN(dut.core_req));
    probe("control", "core_ack", `UNKNOWN(dut.core_ack));
    probe("control", "grid_locked", `UNKNOWN(dut.grid_locked));
    probe("control", "grid_running", `UNKNOWN(dut.grid_running));
    probe("control", "out_slot", `UNKNOWN(dut.out_slot));
    probe("control", "power_up", `UNKNOWN(dut.power_up));
    probe("control", "power_down", `UNKNOWN(dut.power_down));
  endtask

  // Partition boundaries, band D's on the partition's side of the holds and clamps
  `define PROBE_BAND(name, band) \
    probe(name, "clk", `UNKNOWN(band.clk)); \
    probe(name, "rst_n", `UNKNOWN(band.rst_n)); \
    probe(name, "scan_en", `UNKNOWN(band.scan_en)); \
    probe(name, "test_mode", `UNKNOWN(band.test_mode)); \
    probe(name, "smp_valid", `UNKNOWN(band.smp_valid)); \
    probe(name, "smp_frame", `UNKNOWN(band.smp_frame)); \
    probe(name, "gain_valid", `UNKNOWN(band.gain_valid)); \
    probe(name, "cfg_valid", `UNKNOWN(band.cfg_valid)); \
    probe(name, "bo_valid", `UNKNOWN(band.bo_valid)); \
    probe(name, "est_valid", `UNKNOWN(band.est_valid)); \
    probe(name, "sts_ready", `UNKNOWN(band.sts_ready)); \
    probe({name, " scan"}, "scan_out", `UNKNOWN(band.scan_out));

  task automatic probe_bands();
    `PROBE_BAND("band A", dut.u_band_a)
    `PROBE_BAND("band B", dut.u_band_b)
    `PROBE_BAND("band C", dut.u_band_c)
    `PROBE_BAND("band D", dut.u_band_d)
    probe("band D top side", "bo_valid", `UNKNOWN(dut.bo_valid[3]));
    probe("band D top side", "est_valid", `UNKNOWN(dut.band_est_valid[3]));
    probe("band D top side", "sts_ready", `UNKNOWN(dut.band_sts_ready[3]));
    probe("band D top side", "scan_out", `UNKNOWN(dut.scan_out[15:8]));
  endtask

  // Sample every probe at the falling clk edge once the resets have acted
  always @(negedge clk) begin
    cycle++;
    probes = 0;
    if (check_on) begin
      probe_top();
      probe_controls();
      probe_bands();
      probes_seen = probes;
    end
  end

  // Board supply of band D follows pwr_d_en after 37 cycles
  int en_high_cycles = 0;

  always @(negedge clk) begin
    if (pwr_d_en === 1'b1) en_high_cycles++;
    else en_high_cycles = 0;
    pwr_d_good <= en_high_cycles >= 37;
  end

  // Sample source, one sample every slot once started
  bit source_on = 1'b0;
  int source_count = 0;

  always @(negedge clk) begin
    in_valid <= 1'b0;
    if (source_on) begin
      if (source_count == 0) begin
        in_valid <= 1'b1;
        for (int b = 0; b < 4; b++) begin
          in_re[b] <= 14'($urandom);
          in_im[b] <= 14'($urandom);
        end
      end
      source_count = (source_count + 1) % SLOT;
    end
  end

  // Register port write, four-phase
  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    int guard = 0;
    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && guard < 400) begin
      @(negedge reg_clk);
      guard++;
    end
    if (reg_ack !== 1'b1) begin
      $display("[%0d] ERROR: no reg_ack for the write to 0x%02h", cycle, addr);
      failures++;
    end
    reg_req = 1'b0;
    guard = 0;
    while (reg_ack !== 1'b0 && guard < 400) begin
      @(negedge reg_clk);
      guard++;
    end
  endtask

  initial begin
    $display("fourstate reset: both resets low from 1 ns, no initial values in the design");
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check_on = 1'b1;
    $display("[%0d] checking controls from here", cycle);
    repeat (RESET_CYCLES) @(negedge clk);
    @(negedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    $display("[%0d] both resets released", cycle);

    repeat (8) @(negedge clk);
    source_on = 1'b1;
    $display("[%0d] sample source running", cycle);
    reg_write(8'h04, 32'h1);
    $display("[%0d] band D power-up requested", cycle);
    while (cycle < RUN_CYCLES) @(negedge clk);
    report();
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD * (RUN_CYCLES + 400));
    $display("ERROR: watchdog");
    $display("FOURSTATE RTL FAIL");
    $finish;
  end

  task automatic report();
    string state;
    $display("[%0d] %0d probes, band D state %0d, pwr_d_en %b", cycle, probes_seen, dut.bandd_state, pwr_d_en);
    for (int i = 0; i < probes_seen; i++) begin
      if (probe_unknown[i]) state = $sformatf("X/Z first at cycle %0d", probe_first_bad[i]);
      else state = "known";
      $display("  %-18s %-20s %s", probe_group[i], probe_name[i], state);
      if (probe_unknown[i]) failures++;
    end
    if (probes_seen == 0) begin
      $display("ERROR: no probe sampled");
      failures++;
    end
    if (dut.bandd_state !== 3'd4) begin
      $display("ERROR: band D did not reach state 4 (on), so its controls were not seen released");
      failures++;
    end
    if (failures == 0) $display("FOURSTATE RTL PASS");
    else $display("FOURSTATE RTL FAIL (%0d)", failures);
  endtask

endmodule
