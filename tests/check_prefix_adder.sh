#!/usr/bin/env bash
# Prefix adder against the sum a + b + carry_in
#
# Usage: tests/check_prefix_adder.sh [adder source]   (default rtl/prefix_adder.sv)

set -u
cd "$(dirname "$0")/.."
source=${1:-rtl/prefix_adder.sv}
out=build/check_prefix_adder
mkdir -p "$out"

# Prove the adder equal to the sum for every input, at the integrator's width and at widths around the powers of two
# (the adder takes widths of 2 or more)
status=0
for width in 58 2 3 7 8 9 16 17 64; do
  echo "prove: $source at WIDTH=$width against a + b + carry_in"
  log=$out/yosys_$width.log
  cat > "$out/miter_$width.sv" <<VERILOG
module prefix_adder_miter (
  input  logic [$width-1:0] a,
  input  logic [$width-1:0] b,
  input  logic              carry_in,
  output logic              equal
);
  logic [$width-1:0] sum;
  prefix_adder #(.WIDTH($width)) u_adder (.a(a), .b(b), .carry_in(carry_in), .sum(sum));
  assign equal = sum == $width'(a + b + $width'(carry_in));
endmodule
VERILOG
  yosys -q -l "$log" -p "
    read_slang $source $out/miter_$width.sv --top prefix_adder_miter
    proc; flatten; opt -fast
    sat -verify -prove equal 1 -show-ports prefix_adder_miter
  " > /dev/null 2>&1
  result=$?
  if [ $result -eq 0 ] && grep -q "no model found: SUCCESS" "$log"; then
    echo "pass: WIDTH=$width"
  elif grep -q "model found: FAIL" "$log"; then
    echo "fail: WIDTH=$width differs from the sum; counterexample in $log"
    status=1
  else
    echo "fail: WIDTH=$width, the proof did not finish; see $log"
    tail -n 5 "$log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS prefix_adder equals a + b + carry_in at every width tried"
else
  echo "FAIL prefix_adder differs from a + b + carry_in"
fi
exit $status
