#!/usr/bin/env bash
# Module timing estimate
#
# Usage: scripts/module_timing.sh TOP OUT FILE...   (FILE after rtl/sfc_pkg.sv)
#
# Maps one module with the flow's ABC area script and the slow Liberty, then
# prints the worst setup arrival and slack of every register group. Wires are
# ideal, so the figures are estimates below what placement gives.

set -eu
cd "$(dirname "$0")/.."
top=$1
out=$2
shift 2
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$out"

# Map, keeping register names
echo "synthesize: $top"
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $lib
  read_slang rtl/sfc_pkg.sv $* --top $top
  synth -top $top -flatten
  splitnets
  rename -wire t:*DFF*
  dfflibmap -liberty $lib
  abc -script $FLOW_HOME/scripts/abc_area.script -liberty $lib -D 7142
  opt_clean
  hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
  stat -liberty $lib
  write_verilog -noattr $out/netlist.v
"
grep "Chip area" "$out/yosys.log" | tail -n 1

# Time at 7.142 ns with the top's uncertainty and derate
echo "time: $out/sta.log"
cat > "$out/sta.tcl" << TCL
read_liberty $lib
read_verilog $out/netlist.v
link_design $top
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_output_delay 0 -clock clk [all_outputs]
set_load 0.010 [all_outputs]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3
TCL
sta -no_init -exit -threads 1 "$out/sta.tcl" > "$out/sta.log" 2>&1
if ! grep -q "data required\|Endpoint" "$out/sta.log"; then
  echo "no timing report; see $out/sta.log"
  exit 1
fi

# Worst data endpoint of each register group
echo "group arrival_ns slack_ns"
grep -E "/D .*(MET|VIOLATED)\)" "$out/sta.log" \
  | awk '{name = $1; sub(/\$.*/, "", name); sub(/\[[0-9]+\]$/, "", name); gsub(/\[[0-9]+\]\./, ".", name); print name, $(NF - 2), $(NF - 1)}' \
  | sort -k3n | awk '!seen[$1]++'
