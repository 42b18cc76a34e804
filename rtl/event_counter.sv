// Saturating event counter

module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_pulse,
  input  logic        clear,
  output logic [15:0] count
);

  logic gated_clk;

  // Open the gate during reset too, so that a simulation whose reset starts low without an edge still clears it
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (event_pulse | clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Count up to 65535; a clear in the same cycle wins
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule
