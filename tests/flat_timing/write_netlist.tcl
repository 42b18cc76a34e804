# Netlist from a database

# Usage: DB=x.odb NETLIST=x.v [SPEF=x.spef] openroad -exit -no_init -threads 2 tests/flat_timing/write_netlist.tcl
set db_file $::env(DB)
set netlist $::env(NETLIST)
foreach path [list $db_file] {
  if {![file exists $path]} {
    puts stderr "write_netlist: missing $path"
    exit 1
  }
}
puts "write_netlist: reading $db_file"
read_db $db_file

# Drop cells that carry no logic
set physical_only {}
foreach master_pattern {sg13g2_fill_* sg13g2_decap_*} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match $master_pattern $name]} {
      lappend physical_only $name
    }
  }
}
set physical_only [lsort -unique $physical_only]
puts "write_netlist: leaving out [llength $physical_only] physical-only masters"
write_verilog -remove_cells $physical_only $netlist
puts "write_netlist: wrote $netlist"

# Estimate wires from placement when asked. Such a SPEF is an estimate and is only for trying out the flat run
# before the routed databases exist.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
    read_liberty $lib
  }
  if {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""} {
    read_liberty $::env(BLOCK_LIB)
  }
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
  puts "write_netlist: wrote placement estimate $::env(SPEF)"
}
