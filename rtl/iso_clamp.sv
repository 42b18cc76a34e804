// Band D output clamp

module iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Use one kit AND gate per bit, so the flow finds and keeps every clamp
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_gate (
      .A (data_in[i]),
      .B (enable),
      .X (data_out[i])
    );
  end

endmodule
