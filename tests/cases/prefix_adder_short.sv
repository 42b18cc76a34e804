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
  // doubling of the span. Each level is kept as nets, so that mapping doesn't fold the levels back into a ripple
  // chain.
  logic [WIDTH-1:0] half_sum;
  (* keep *) logic [LEVELS:0][WIDTH-1:0] prefix_g;
  (* keep *) logic [LEVELS:0][WIDTH-1:0] prefix_p;

  assign half_sum = a ^ b;

  always_comb begin
    prefix_g[0] = a & b;
    prefix_g[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
    prefix_p[0] = half_sum;
    for (int level = 0; level < LEVELS - 1; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << level)) begin
          prefix_g[level + 1][i] = prefix_g[level][i] | (prefix_p[level][i] & prefix_g[level][i - (1 << level)]);
          prefix_p[level + 1][i] = prefix_p[level][i] & prefix_p[level][i - (1 << level)];
        end else begin
          prefix_g[level + 1][i] = prefix_g[level][i];
          prefix_p[level + 1][i] = prefix_p[level][i];
        end
      end
    end
  end

  // Bit i takes the carry of the group below it
  assign sum = half_sum ^ {prefix_g[LEVELS - 1][WIDTH-2:0], carry_in};

endmodule
