// Top scan flush with band D powered

module top_tb;

  localparam logic [7:0] BANDD_CTRL = 8'h04;
  localparam logic [7:0] BANDD_STATUS = 8'h05;

  logic        clk = 1'b0;
  logic        reg_clock = 1'b0;
  logic        shifting = 1'b0;
  logic        reg_clk;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        pwr_d_good = 1'b0;
  logic        pwr_d_en;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic [31:0] status;
  logic        fell = 1'b0;
  int          cycles;
  string       dump;
  int          file;

  retezat_sfc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_a_re   (14'd0),
    .in_a_im   (14'd0),
    .in_b_re   (14'd0),
    .in_b_im   (14'd0),
    .in_c_re   (14'd0),
    .in_c_im   (14'd0),
    .in_d_re   (14'd0),
    .in_d_im   (14'd0),
    .out_valid (),
    .out_a_re  (),
    .out_a_im  (),
    .out_b_re  (),
    .out_b_im  (),
    .out_c_re  (),
    .out_c_im  (),
    .out_d_re  (),
    .out_d_im  (),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .pwr_d_good(pwr_d_good),
    .pwr_d_en  (pwr_d_en),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Free clocks until the shift, which steps clk and reg_clk together
  always begin
    #5;
    if (!shifting) clk = ~clk;
  end

  always begin
    #25;
    if (!shifting) reg_clock = ~reg_clock;
  end

  assign reg_clk = shifting ? clk : reg_clock;

  task automatic fail(input string text);
    $display("FAIL: %s", text);
    $finish;
  endtask

  // Band D must stay powered from the rise of test_mode to the end of the shift
  task automatic watch(input string when);
    if (!pwr_d_en && !fell) begin
      fell = 1'b1;
      $display("FAIL: pwr_d_en fell %s", when);
    end
  endtask

  // One four-phase register access
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read);
    int waited;
    @(posedge reg_clock);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (!reg_ack) begin
      @(posedge reg_clock);
      waited++;
      if (waited > 100) fail($sformatf("no reg_ack for address %h", address));
    end
    read = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack) begin
      @(posedge reg_clock);
      waited++;
      if (waited > 100) fail("reg_ack stays high");
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("dump=%s", dump)) begin
      fail("top_tb needs +cycles= and +dump=");
    end

    // Reset both domains
    repeat (8) @(posedge reg_clock);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clock);

    // Power band D up in functional mode
    $display("power: write POWER_UP to BANDD_CTRL");
    access(1'b1, BANDD_CTRL, 32'h1, status);
    for (int wait_cycle = 0; !pwr_d_en; wait_cycle++) begin
      @(posedge clk);
      if (wait_cycle > 200) fail("pwr_d_en does not rise");
    end
    $display("power: pwr_d_en high, raising pwr_d_good");
    pwr_d_good = 1'b1;
    status = '0;
    for (int poll = 0; status[2:0] != 3'd4; poll++) begin
      if (poll > 100) fail($sformatf("band D does not reach state 4, BANDD_STATUS %h", status));
      repeat (50) @(posedge clk);
      access(1'b0, BANDD_STATUS, 32'h0, status);
    end
    $display("power: band D on, BANDD_STATUS %h", status);

    // Enter test mode, then shift
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    watch("when test_mode rose");
    scan_en = 1'b1;
    repeat (4) @(posedge clk);
    watch("when scan_en rose");
    @(negedge clk);
    shifting = 1'b1;
    #2;
    file = $fopen(dump, "w");
    $display("shift: %0d cycles with scan_en and test_mode at 1", cycles);

    // Record what goes in and what comes out before each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = 20'($urandom);
      #10;
      $fdisplay(file, "%h %h", scan_in, scan_out);
      clk = 1'b1;
      #10;
      clk = 1'b0;
      watch($sformatf("in shift cycle %0d", cycle));
      if (cycle % 1000 == 0) begin
        $display("shift: cycle %0d", cycle);
      end
    end
    $fclose(file);
    $display("shift: done, pwr_d_en %s", fell ? "fell" : "stayed high");
    $finish;
  end

endmodule
