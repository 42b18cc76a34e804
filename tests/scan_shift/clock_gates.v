// Clock gate cells for netlist simulation

// The kit's Liberty gives these only as a statetable, which yosys does not turn into a model. Both are a latch open
// while CLK is low, then an AND with CLK.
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

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE;
  input CLK;

  reg enable_latched;

  always @(CLK or GATE) begin
    if (!CLK) begin
      enable_latched = GATE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
