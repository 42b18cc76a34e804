#!/usr/bin/env bash
# Flat timing across the hierarchy
set -u

usage() {
  cat <<'EOF'
usage: flat_timing.sh --top-netlist V --band-netlist V --top-spef SPEF --band-spef SPEF --out DIR
                      [--modes "func bandd_off shift"] [--corners "slow fast"] [--threads N] [--sdc SDC [--sdc-units "ns fF kohm"]]
A SPEF path may hold {corner}, replaced by slow or fast, or {pvt}, replaced by the corner's
cell library conditions (slow_1p08V_125C or fast_1p32V_m40C), as sign-off names its extractions.
The SDC path (default: constraints/retezat_sfc.sdc) may hold these and {mode}, for the constraints
that the top's sign-off wrote for each mode and corner. --sdc-units gives the time, capacitance and
resistance units of such a written SDC (sign-off writes in ns, fF and kohm).
EOF
  exit 2
}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
modes="func bandd_off shift"
corners="slow fast"
threads=2
instances="u_band_a u_band_b u_band_c u_band_d"
sdc="$root/constraints/retezat_sfc.sdc"
sdc_units=
top_netlist= band_netlist= top_spef= band_spef= out=

# Read the arguments
while [ $# -gt 0 ]; do
  case "$1" in
    --top-netlist) top_netlist=$2; shift 2 ;;
    --band-netlist) band_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --band-spef) band_spef=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --sdc-units) sdc_units=$2; shift 2 ;;
    *) usage ;;
  esac
done
for value in "$top_netlist" "$band_netlist" "$top_spef" "$band_spef" "$out"; do
  [ -n "$value" ] || usage
done

fail() {
  echo "flat_timing: FAIL $*" >&2
  exit 1
}

# Put the corner into a SPEF path
corner_path() {
  local pvt
  case "$2" in slow) pvt=slow_1p08V_125C ;; fast) pvt=fast_1p32V_m40C ;; esac
  local path=${1//\{corner\}/$2}
  path=${path//\{mode\}/${3:-}}
  echo "${path//\{pvt\}/$pvt}"
}

# Check every input before the first session
for corner in $corners; do
  case "$corner" in slow|fast) ;; *) fail "unknown corner $corner" ;; esac
  for file in "$top_netlist" "$band_netlist" "$(corner_path "$top_spef" "$corner")" "$(corner_path "$band_spef" "$corner")"; do
    [ -s "$file" ] || fail "missing or empty file $file"
  done
done
for mode in $modes; do
  case "$mode" in func|bandd_off|shift) ;; *) fail "unknown mode $mode" ;; esac
  for corner in $corners; do
    [ -s "$(corner_path "$sdc" "$corner" "$mode")" ] || fail "missing or empty file $(corner_path "$sdc" "$corner" "$mode")"
  done
done
command -v sta > /dev/null || fail "sta is not on the PATH"

mkdir -p "$out"
table="$out/flat_timing.txt"
failed=0

# One session for each mode and corner, so that no corner shares a session with another
rows=()
inside_rows=()
for mode in $modes; do
  for corner in $corners; do
    run="$out/$mode/$corner"
    rm -rf "$run"
    mkdir -p "$run"
    echo "flat_timing: $mode at $corner"
    start=$(date +%s)
    SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_TOP_NETLIST=$top_netlist FLAT_BAND_NETLIST=$band_netlist \
      FLAT_TOP_SPEF=$(corner_path "$top_spef" "$corner") FLAT_BAND_SPEF=$(corner_path "$band_spef" "$corner") \
      FLAT_INSTANCES="$instances" FLAT_OUT=$run FLAT_SDC=$(corner_path "$sdc" "$corner" "$mode") FLAT_SDC_UNITS="$sdc_units" \
      sta -no_init -no_splash -threads "$threads" -exit "$here/flat_timing.tcl" > "$run/sta.log" 2>&1
    status=$?
    grep '^flat_timing:' "$run/sta.log" | sed 's/^/  /'

    # A session counts only if it finished and wrote every figure
    summary="$run/summary.txt"
    if [ $status -ne 0 ] || ! grep -q '^flat_timing: done$' "$run/sta.log"; then
      echo "flat_timing: FAIL $mode at $corner, exit $status (see $run/sta.log)" >&2
      grep -E '^(Error|\[ERROR)' "$run/sta.log" | head -5 >&2
      failed=1
      rows+=("| $mode | $corner | failed | failed | see $run/sta.log |")
      continue
    fi
    errors=$(grep -cE '^(Error|\[ERROR)' "$run/sta.log")
    if [ "$errors" -ne 0 ]; then
      echo "flat_timing: FAIL $mode at $corner printed $errors errors (see $run/sta.log)" >&2
      failed=1
    fi
    value() {
      local line
      line=$(grep "^$1 " "$summary") || { echo "flat_timing: FAIL $summary has no $1" >&2; return 1; }
      echo "${line#* }"
    }
    if ! setup=$(value setup_wns_ns) || ! setup_tns=$(value setup_tns_ns) || ! hold=$(value hold_wns_ns) \
      || ! hold_tns=$(value hold_tns_ns) || ! setup_end=$(value setup_endpoint) || ! hold_end=$(value hold_endpoint) \
      || ! setup_start=$(value setup_startpoint) || ! hold_start=$(value hold_startpoint); then
      failed=1
      continue
    fi
    rows+=("| $mode | $corner | $setup ($setup_tns) | $hold ($hold_tns) | $setup_start -> $setup_end | $hold_start -> $hold_end |")
    inside="| $mode | $corner |"
    for instance in $instances; do
      if ! inside_setup=$(value "setup_inside_${instance}_ns") || ! inside_hold=$(value "hold_inside_${instance}_ns"); then
        failed=1
        continue 2
      fi
      inside="$inside $inside_setup / $inside_hold |"
    done
    inside_rows+=("$inside")
    echo "flat_timing: $mode at $corner took $(( $(date +%s) - start )) s"
  done
done

# Table of the runs
{
  echo "Flat timing of retezat_sfc over sfc_band"
  echo
  echo "top netlist: $top_netlist"
  echo "band netlist: $band_netlist"
  echo "top SPEF: $top_spef"
  echo "band SPEF: $band_spef"
  echo "constraints: $sdc${sdc_units:+ (units $sdc_units)}"
  echo
  echo "| Mode | Corner | Setup WNS (TNS) ns | Hold WNS (TNS) ns | Worst setup path | Worst hold path |"
  echo "|---|---|---|---|---|---|"
  printf '%s\n' "${rows[@]}"
  echo
  echo "Worst setup / hold slack (ns) of register-to-register paths inside each partition"
  echo
  header="| Mode | Corner |"
  rule="|---|---|"
  for instance in $instances; do
    header="$header $instance |"
    rule="$rule---|"
  done
  echo "$header"
  echo "$rule"
  [ ${#inside_rows[@]} -eq 0 ] || printf '%s\n' "${inside_rows[@]}"
} > "$table"
cat "$table"

if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL, see above" >&2
  exit 1
fi
echo "flat_timing: every mode and corner ran"
