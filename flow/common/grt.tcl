# Global routing

set stage_input 5_cts
set clock_tree_built 1
source flow/common/stage.tcl

# Put a diode beside each partition input and beside each gate that a partition drives. The partition's abstract has
# no antenna values, so check_antennas passes nets across its edge that break the rule in the GDS.
if {[info exists partition_instances]} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $antenna_diode]
  set guarded 0
  foreach name $partition_instances {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set beside [list $iterm]
      } else {
        set beside {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend beside $load
          }
        }
      }
      foreach pin $beside {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inst [odb::dbInst_create $block $diode partition_diode_$guarded]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm A] connect $net
        $net setDoNotTouch $held
        incr guarded
      }
    }
  }
  global_connect
  detailed_placement
  check_placement -verbose
  puts "Antennas: $guarded diodes beside the partitions' pins"
}

# Put a diode beside each input port that is no clock source, inside the level, so that the wires of whoever joins
# the pin reach a diode through the pin's own layer. A diode that joins the net only through a higher metal, such as
# Metal5, leaves the top's lower wires and the partition's wires on Metal1 to Metal4 unprotected in the stricter
# antenna deck. The partition's own checks cannot see the wires the top adds.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_diode]
set core [$block getCoreArea]
set guarded 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
      [lsearch -exact $clock_sources [$bterm getName]] >= 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  set inst [odb::dbInst_create $block $diode port_diode_$guarded]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  incr guarded
}
global_connect
detailed_placement
check_placement -verbose
puts "Antennas: $guarded diodes beside the input ports"

# Take capacity off each layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, keeping the database for a look if any edge overflows. A level that allows a few overflowing edges leaves
# them to the detailed router and records their count.
set congestion_options {}
file delete -force $reports/5_grt_congestion.rpt
if {[info exists route_allowed_overflow] && $route_allowed_overflow > 0} {
  set congestion_options -allow_congestion
}
if {[catch {global_route -congestion_report_file $reports/5_grt_congestion.rpt -congestion_iterations 50 -verbose \
    {*}$congestion_options} message]} {
  write_db $build/5_grt_failed.odb
  error "global routing overflows: $message"
}
set overflow_edges 0
if {[file exists $reports/5_grt_congestion.rpt]} {
  set overflow_edges [regexp -all -line {^violation type:} [exec cat $reports/5_grt_congestion.rpt]]
}
if {$congestion_options ne "" && $overflow_edges > $route_allowed_overflow} {
  write_db $build/5_grt_failed.odb
  error "global routing leaves $overflow_edges congested edges, more than the $route_allowed_overflow allowed"
}
puts "Global route: $overflow_edges congested edges"

estimate_parasitics -global_routing
write_timing_reports 5_grt_before_repair
set wns_before_repair [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Repair timing on global-route parasitics, if the level asks for it. The incremental reroute cannot leave the
# congestion that the first route allowed, so a route with congested edges goes on unrepaired.
if {$route_repair && $overflow_edges > 0} {
  puts "Repair: left out at global route, $overflow_edges congested edges"
} elseif {$route_repair} {
  repair_design
  repair_timing -setup -setup_margin $cts_setup_margin -max_passes $setup_repair_passes
  repair_timing -hold -hold_margin $hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_grt_repair_congestion.rpt
  estimate_parasitics -global_routing
}

# Repair antennas with diodes and route the changed nets again. The margin covers the difference to the detailed
# routes, after which every repair costs another detailed route. A level that sets grt_antenna_repair to 0 repairs
# only after detailed routing: an incremental global reroute cannot leave congestion that the first route allowed.
if {![info exists grt_antenna_repair] || $grt_antenna_repair} {
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
  check_placement -verbose
} else {
  puts "Antennas: repair left to the detailed routing stage"
}
check_antennas -report_file $reports/5_grt_antennas.rpt

# Fill the rows before detailed routing
filler_placement $fill_cells
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# Report
write_timing_reports 5_grt
write_clock_reports 5_grt
write_summary 5_grt [list overflow $overflow_edges wns_before_repair_ns $wns_before_repair]

write_guides $build/5_grt.guide
write_db $build/5_grt.odb
