# Stage start

# Read the level's settings, or those that SETTINGS names in their place
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
} else {
  source flow/$::env(LEVEL)/settings.tcl
}
source flow/common/libraries.tcl
source flow/common/procs.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
read_db $build/$stage_input.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Keep nets that must stay unbuffered out of every repair
if {[file exists flow/$design/protect.tcl]} {
  source flow/$design/protect.tcl
}

# Read the constraints. Once the tree is built the clocks are propagated, and the SDC then counts the port budgets
# from the registers' mean clock arrival.
set ::clock_tree_built $clock_tree_built
read_sdc_strict constraints/$design.sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Write the stage's slacks, cells and area without fill, and any further figures
proc write_summary {stage {figures {}}} {
  global reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set out [open $reports/${stage}_summary.txt w]
  puts $out "wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $out "tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $out "hold_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $out "cells [placed_cell_count $block]"
  puts $out "cell_area_um2 [format %.0f $cell_area]"
  puts $out "utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]"
  if {$::clock_tree_built} {
    foreach clock [all_clocks] {
      foreach corner $::corners {
        puts $out "latency_[get_name $clock]_${corner}_ns [format %.3f [mean_clock_arrival [get_name $clock] $corner]]"
      }
    }
  }
  foreach {name value} $figures {
    puts $out "$name $value"
  }
  close $out
  puts [exec cat $reports/${stage}_summary.txt]
}

# Write the usual timing reports of a stage: setup at the slow corner, hold at both
proc write_timing_reports {stage} {
  global reports
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/${stage}_setup.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format summary > $reports/${stage}_worst.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/${stage}_hold.rpt
  report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded > $reports/${stage}_hold_slow.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}

# Write the clock tree's latency and skew at each corner, and return the slow corner's mean register latency and
# the spread of the registers' arrivals there
proc write_clock_reports {stage} {
  global reports corners
  set out [open $reports/${stage}_clock.rpt w]
  foreach corner $corners {
    utl::teeStringBegin
    report_clock_latency -scenes $corner -digits 3
    report_clock_skew -setup -scenes $corner -digits 3
    report_clock_skew -hold -scenes $corner -digits 3
    puts $out "Corner $corner"
    puts $out [utl::teeStringEnd]
  }
  close $out
}
