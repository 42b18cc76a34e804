# Detailed routing

set stage_input 5_grt
set clock_tree_built 1
source flow/common/stage.tcl
if {![grt::have_routes]} {
  error "$build/$stage_input.odb holds no global routes"
}

# Route
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Repair antennas that the routed wires still break, and route the changed nets again. The rows are filled, so the
# fill is taken out for the diodes and put back before routing. Diodes may join the nets kept free of buffers, so
# dont_touch is lifted for the repair.
set round 0
while {[check_antennas -report_file $reports/5_route_antennas.rpt] && $round < $antenna_iterations} {
  if {[catch {
    remove_fillers
    set held {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held $net
      }
    }
    repair_antennas $antenna_diode
    foreach net $held {
      $net setDoNotTouch 1
    }
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
  } message]} {
    write_db $build/5_route_failed.odb
    error "antenna repair after routing failed: $message"
  }
  incr round
}

# Count the router's markers, and stop if its report disagrees
set markers [detailed_route_num_drvs]
set listed 0
if {[file exists $reports/5_route_drc.rpt]} {
  set listed [regexp -all -line {^\s*violation type:} [exec cat $reports/5_route_drc.rpt]]
}
if {$listed != $markers} {
  write_db $build/5_route_failed.odb
  error "the router counts $markers markers, $reports/5_route_drc.rpt lists $listed"
}
set antennas [check_antennas -report_file $reports/5_route_antennas.rpt]
estimate_parasitics -global_routing

# Report, with slacks from global-route parasitics
write_summary 5_route [list drc $markers antenna_nets $antennas antenna_rounds $round]

write_db $build/5_route.odb
