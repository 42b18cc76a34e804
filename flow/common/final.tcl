# Final database, extraction and reports

set stage_input 5_eco
set clock_tree_built 1
source flow/common/stage.tcl

# Fill what routing left empty and join every new cell to the supplies
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# Extract with the platform's rules and read the result at both corners. The rules hold one nominal model, so both
# corners see the same wires.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

# Report
write_timing_reports 6_final
write_clock_reports 6_final
report_power -scene slow > $reports/6_final_power.rpt
write_summary 6_final
