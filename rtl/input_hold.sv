// Band D input hold

module input_hold #(
  parameter int WIDTH = 1
) (
  input  logic             release_hold,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Use one kit AND gate per bit, so every band D input is driven low while it is off
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_gate (
      .A (data_in[i]),
      .B (release_hold),
      .X (data_out[i])
    );
  end

endmodule
