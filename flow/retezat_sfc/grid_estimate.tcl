# Estimate of the top's static drop on VDD for a power grid setting, before sign-off
#
# Usage: DB=placed.odb VSRC=taps.csv OUT=voltages.csv PART_POWER=0.0588 [OVERRIDES="strap_width 6.0 ..."] \
#          LEVEL=retezat_sfc BUILD_DIR=build/retezat_sfc NUM_CORES=2 openroad -exit -no_init flow/retezat_sfc/grid_estimate.tcl
#
# Takes the grid off a placed top, builds it again from the settings (with OVERRIDES as name and value pairs over
# them), and runs OpenROAD's static analysis of VDD with each partition drawing PART_POWER watts and the top's cells
# at the analysis' default activity. VSRC lists the taps as x,y,size,volts lines in um. The result is an estimate
# only, since sign-off uses the simulated power of the top.

source flow/retezat_sfc/settings.tcl
source flow/common/libraries.tcl
if {[info exists ::env(OVERRIDES)]} {
  foreach {name value} $::env(OVERRIDES) {
    set $name $value
  }
}
read_db $::env(DB)
source $platform_dir/setRC.tcl

# Take the grid and band D's supply pins off, then build the grid again
set block [ord::get_db_block]
foreach name {VDD VSS VDD_D} {
  foreach wire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}
set terminal [$block findBTerm VDD_D]
if {$terminal ne "NULL"} {
  odb::dbBTerm_destroy $terminal
}
pdngen -reset
source flow/retezat_sfc/grid.tcl

read_sdc constraints/$design.sdc
foreach name $partition_instances {
  set_pdnsim_inst_power -inst $name -power $::env(PART_POWER)
}
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -vsrc $::env(VSRC) -voltage_file $::env(OUT)
