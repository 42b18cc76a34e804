// Two-input AND cell for simulation
//
// Equivalent to the kit's sg13g2_and2_1 model without its specify block of
// zero delays: X = A & B, with the same four-state result (0 wins over X).

module sg13g2_and2_1 (X, A, B);
  output X;
  input A;
  input B;

  assign X = A & B;

endmodule
