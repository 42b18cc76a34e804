// Partition scan flush

module band_tb;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  int         cycles;
  string      dump;
  int         file;

  sfc_band dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_valid  (1'b0),
    .smp_frame  (1'b0),
    .smp_re     (14'd0),
    .smp_im     (14'd0),
    .bo_valid   (),
    .bo_re      (),
    .bo_im      (),
    .est_valid  (),
    .est_sub    (),
    .est_beat   (),
    .est_data   (),
    .gain_valid (1'b0),
    .gain_sub   (4'd0),
    .gain_val   (16'd0),
    .cfg_valid  (1'b0),
    .cfg_addr   (4'd0),
    .cfg_data   (16'd0),
    .sts_ready  ()
  );

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("dump=%s", dump)) begin
      $display("FAIL: band_tb needs +cycles= and +dump=");
      $finish;
    end
    file = $fopen(dump, "w");
    $display("shift: %0d cycles with scan_en and test_mode at 1", cycles);

    // Record what goes in and what comes out before each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = 8'($urandom);
      #10;
      $fdisplay(file, "%h %h", scan_in, scan_out);
      clk = 1'b1;
      #10;
      clk = 1'b0;
      if (cycle % 500 == 0) begin
        $display("shift: cycle %0d", cycle);
      end
    end
    $fclose(file);
    $display("shift: done");
    $finish;
  end

endmodule
