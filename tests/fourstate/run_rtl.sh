#!/usr/bin/env bash
# Four-state reset run of the top's RTL in Icarus
#
# Usage: tests/fourstate/run_rtl.sh [--patch RTL_FILE SED_SCRIPT]
# The patch option runs the check on a copy of one RTL file edited by a sed script (the failing cases in tests/cases/).

set -u
cd "$(dirname "$0")/../.."

out=build/fourstate/rtl
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

# Read the options
patch_target=
patch_script=
if [ $# -gt 0 ]; then
  if [ "$1" != --patch ] || [ $# -ne 3 ]; then
    echo "usage: $0 [--patch RTL_FILE SED_SCRIPT]"
    exit 2
  fi
  patch_target=$2
  patch_script=$3
  out=build/fourstate/rtl_$(basename "$patch_script" .sed)
fi
mkdir -p "$out"

# List the sources, with the patched copy in place of its original
rtl=(rtl/sfc_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/sfc_pkg.sv$'))
if [ -n "$patch_target" ]; then
  patched=$out/$(basename "$patch_target")
  sed -f "$patch_script" "$patch_target" > "$patched"
  if cmp -s "$patch_target" "$patched"; then
    echo "patch $patch_script changes nothing in $patch_target"
    echo "FOURSTATE RTL FAIL"
    exit 1
  fi
  echo "patch: $patch_script on $patch_target"
  diff "$patch_target" "$patched"
  for i in "${!rtl[@]}"; do
    [ "${rtl[$i]}" = "$patch_target" ] && rtl[$i]=$patched
  done
fi

sources=(
  "${rtl[@]}"
  "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v
  "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  tests/fourstate/reset_tb.sv
)

# Build
echo "build: iverilog into $out"
if ! iverilog -g2012 -DFUNCTIONAL -s reset_tb -o "$out/reset_tb.vvp" "${sources[@]}" > "$out/build.log" 2>&1 \
    || grep -q ' error' "$out/build.log"; then
  grep -v 'sorry:\|warning:' "$out/build.log" | tail -n 30
  echo "build failed"
  echo "FOURSTATE RTL FAIL"
  exit 1
fi

# Run; a pass needs the bench's pass line and no error line
echo "run: vvp, log in $out/reset.log"
timeout 1200 stdbuf -oL vvp -n "$out/reset_tb.vvp" 2>&1 | tee "$out/reset.log"
status=${PIPESTATUS[0]}
if [ $status -ne 0 ] || ! grep -qx 'FOURSTATE RTL PASS' "$out/reset.log" || grep -q 'ERROR\|FAIL' "$out/reset.log"; then
  grep -q '^FOURSTATE RTL FAIL' "$out/reset.log" || echo "FOURSTATE RTL FAIL (exit $status, no verdict line)"
  exit 1
fi
