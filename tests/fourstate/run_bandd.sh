#!/usr/bin/env bash
# Band D power cycle on the top's netlist in Icarus, the partitions in RTL
#
# Usage: tests/fourstate/run_bandd.sh [--patch SED_SCRIPT] NETLIST [CASE ...]
# Cases: request, loss (default both). The patch option runs on a copy of the netlist edited by a sed script
# (the failing cases in tests/cases/).

set -u
cd "$(dirname "$0")/../.."

patch_script=
if [ "${1:-}" = --patch ]; then
  patch_script=${2:-}
  shift 2
fi
if [ $# -lt 1 ]; then
  echo "usage: $0 [--patch SED_SCRIPT] NETLIST [CASE ...]"
  exit 2
fi
netlist=$1
shift
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(request loss)

out=build/fourstate/bandd
[ -n "$patch_script" ] && out=build/fourstate/bandd_$(basename "$patch_script" .sed)
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

if [ ! -f "$netlist" ]; then
  echo "no netlist $netlist"
  echo "FOURSTATE BANDD FAIL"
  exit 1
fi

# Edit a copy of the netlist for a failing case
if [ -n "$patch_script" ]; then
  patched=$out/$(basename "$netlist")
  sed -f "$patch_script" "$netlist" > "$patched"
  if cmp -s "$netlist" "$patched"; then
    echo "patch $patch_script changes nothing in $netlist"
    echo "FOURSTATE BANDD FAIL"
    exit 1
  fi
  echo "patch: $patch_script on $netlist"
  diff "$netlist" "$patched"
  netlist=$patched
fi

# Read the forced nets and state bits from the netlist
echo "probes: $netlist"
if ! python3 tests/fourstate/netlist_probes.py "$netlist" "$out/fourstate_probes.svh"; then
  echo "FOURSTATE BANDD FAIL"
  exit 1
fi

# Fill the partition with its RTL; the netlist's own modules replace their RTL files
defined=$(grep -oE '^module +[A-Za-z_][A-Za-z0-9_$]*' "$netlist" | awk '{print $2}' | sort -u)
if echo "$defined" | grep -qx sfc_band; then
  echo "$netlist defines sfc_band; this run needs it as an instance of the RTL"
  echo "FOURSTATE BANDD FAIL"
  exit 1
fi
# Rename the partition's RTL for its shell
sed 's/^module sfc_band /module sfc_band_rtl /' rtl/sfc_band.sv > "$out/sfc_band_rtl.sv"
if ! grep -q '^module sfc_band_rtl ' "$out/sfc_band_rtl.sv"; then
  echo "no module sfc_band in rtl/sfc_band.sv to rename"
  echo "FOURSTATE BANDD FAIL"
  exit 1
fi
# Give the kit's flops and latches a Q delay of 50 ps in a copy of its models. Behind a clock tree of zero-delay
# buffers, a flop that changes Q in the same time step as a later-clocked flop samples it passes the new value on.
cells=$out/sg13g2_stdcell_qdelay.v
sed -e 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #0.05 (Q, int_fwire_IQ);/' \
  -e 's/^\([[:space:]]*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #0.05 (int_fwire_IQN, int_fwire_IQ);/' \
  "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v > "$cells"
delayed=$(grep -c 'buf #0.05 (Q, int_fwire_IQ);' "$cells")
if [ "$delayed" -lt 14 ]; then
  echo "only $delayed flop and latch outputs of the kit's models got a Q delay"
  echo "FOURSTATE BANDD FAIL"
  exit 1
fi
echo "models: Q delay on $delayed flops and latches"

rtl=(rtl/sfc_pkg.sv "$out/sfc_band_rtl.sv" tests/fourstate/sfc_band_shell.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/sfc_pkg.sv ] || [ "$file" = rtl/sfc_band.sv ] && continue
  module=$(grep -oE '^module +[A-Za-z_][A-Za-z0-9_]*' "$file" | head -n 1 | awk '{print $2}')
  echo "$defined" | grep -qx "$module" || rtl+=("$file")
done

sources=(
  "${rtl[@]}"
  "$netlist"
  "$cells"
  "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v
  "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  model/sfc_model.sv
  tests/fourstate/bandd_power_tb.sv
)

# Build
echo "build: iverilog into $out"
if ! iverilog -g2012 -DFUNCTIONAL -s bandd_power_tb -I "$out" -o "$out/bandd_power_tb.vvp" "${sources[@]}" \
    > "$out/build.log" 2>&1 || grep -q ' error' "$out/build.log"; then
  grep -v 'sorry:\|warning:' "$out/build.log" | tail -n 30
  echo "build failed"
  echo "FOURSTATE BANDD FAIL"
  exit 1
fi

# Run every case; a pass needs the bench's pass line and no error line
failed=0
for name in "${cases[@]}"; do
  log=$out/$name.log
  echo "run: case $name, log in $log"
  start=$SECONDS
  timeout 3600 stdbuf -oL vvp -n "$out/bandd_power_tb.vvp" +case="$name" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [ $status -eq 0 ] && grep -qx 'FOURSTATE BANDD PASS' "$log" && ! grep -q 'ERROR\|MISMATCH\|FAIL' "$log"; then
    echo "case $name: PASS in $((SECONDS - start)) s"
  else
    echo "case $name: FAIL in $((SECONDS - start)) s (exit $status)"
    failed=$((failed + 1))
  fi
done
if [ $failed -eq 0 ]; then
  echo "FOURSTATE BANDD PASS"
else
  echo "FOURSTATE BANDD FAIL ($failed of ${#cases[@]} cases)"
  exit 1
fi
