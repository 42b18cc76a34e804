# Detailed routing

set stage_input 5_grt
set resumed [info exists ::env(ROUTE_FROM)]
if {$resumed} {
  set stage_input $::env(ROUTE_FROM)
}
set clock_tree_built 1
source flow/common/stage.tcl
if {!$resumed && ![grt::have_routes]} {
  error "$build/$stage_input.odb holds no global routes"
}

# Route, unless the stage takes up a database of its own that stopped after detailed routing (ROUTE_FROM, in the
# build folder), which then goes straight to antenna repair. Diodes that the failed repair left unconnected go.
if {$resumed} {
  set open_diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $antenna_diode && [[$inst findITerm A] getNet] eq "NULL"} {
      lappend open_diodes $inst
    }
  }
  foreach inst $open_diodes {
    odb::dbInst_destroy $inst
  }
  puts "Route: taken up from $stage_input.odb, [llength $open_diodes] unconnected diodes removed"
} else {
  detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1
}

# Repair antennas that the routed wires still break, and route the changed nets again. The rows are filled, so the
# fill is taken out for the diodes and put back before routing. Diodes may join the nets kept free of buffers, so
# their dont_touch is lifted for the repair.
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
