// Test case: the prefix adder with its last level left out (tests/check_prefix_adder.sh must fail on it)

module prefix_adder #(
  parameter int WIDTH = 58
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Generate and propagate of each bit, with the carry-in folded into bit 0's generate, then one level for each
  // doubling of the span, level l in bits l * WIDTH and up. Each level is kept as nets, so that mapping doesn't fold
  // the levels back into a ripple chain.
  wire [WIDTH-1:0] half_sum;
  (* keep *) wire [(LEVELS + 1) * WIDTH - 1:0] prefix_g;
  (* keep *) wire [(LEVELS + 1) * WIDTH - 1:0] prefix_p;

  assign half_sum = a ^ b;
  assign prefix_g[WIDTH-1:0] = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | (half_sum[0] & carry_in)};
  assign prefix_p[WIDTH-1:0] = half_sum;

  for (genvar level = 0; level < LEVELS - 1; level++) begin : g_level
    localparam int SPAN = 1 << level;
    localparam int BELOW = level * WIDTH;
    localparam int ABOVE = (level + 1) * WIDTH;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign prefix_g[ABOVE + i] = prefix_g[BELOW + i] | (prefix_p[BELOW + i] & prefix_g[BELOW + i - SPAN]);
        assign prefix_p[ABOVE + i] = prefix_p[BELOW + i] & prefix_p[BELOW + i - SPAN];
      end else begin : g_pass
        assign prefix_g[ABOVE + i] = prefix_g[BELOW + i];
        assign prefix_p[ABOVE + i] = prefix_p[BELOW + i];
      end
    end
  end

  // Bit i takes the carry of the group below it
  assign sum = half_sum ^ {prefix_g[(LEVELS - 1) * WIDTH +: WIDTH - 1], carry_in};

endmodule
