#!/usr/bin/env bash
# Log unit against the specification's log16
#
# Usage: tests/check_log_unit.sh [log unit source]   (default rtl/log_unit.sv)

set -u
cd "$(dirname "$0")/.."
source=${1:-rtl/log_unit.sv}
out=build/check_log_unit
mkdir -p "$out"

# Prove both equal two cycles after any start state, for every input. Both
# outputs depend only on the inputs of the last two cycles, so steps 3 and 4
# of a free start cover every reachable state.
echo "prove: $source against tests/log_unit_reference.sv"
yosys -q -l "$out/yosys.log" -p "
  read_slang rtl/sfc_pkg.sv tests/log_unit_reference.sv $source --top log_unit_reference --top log_unit
  proc; memory; opt -fast; async2sync
  miter -equiv -ignore_gold_x -make_outputs log_unit_reference log_unit miter
  hierarchy -top miter; flatten; opt -fast
  sat -verify -seq 4 -prove-skip 2 -set in_rst_n 1 -prove trigger 0 -show-ports miter
" > /dev/null 2>&1
status=$?

if [ $status -eq 0 ] && grep -q "no model found: SUCCESS" "$out/yosys.log"; then
  echo "PASS log_unit equals log16 in every cycle"
  exit 0
fi
if grep -q "model found: FAIL" "$out/yosys.log"; then
  echo "FAIL log_unit differs from log16; counterexample in $out/yosys.log"
else
  echo "FAIL the proof did not finish; see $out/yosys.log"
  tail -n 5 "$out/yosys.log"
fi
exit 1
