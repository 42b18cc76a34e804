// Clock gate cell for simulation
//
// The kit's own model uses a user-defined primitive that Verilator does not
// read, so simulation uses this equivalent: a latch open while CLK is low,
// then an AND with CLK.

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
