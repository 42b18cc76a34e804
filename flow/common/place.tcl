# Placement

source flow/$::env(LEVEL)/settings.tcl
source flow/common/libraries.tcl
source flow/common/procs.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
read_db $build/3_pdn.odb
source $platform_dir/setRC.tcl
read_sdc_strict constraints/$design.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Keep nets that must stay unbuffered out of every repair
if {[file exists flow/$design/protect.tcl]} {
  source flow/$design/protect.tcl
}

# Place globally, then share the ties among their placed loads
set anchored {}
if {[file exists flow/$design/anchors.tcl]} {
  source flow/$design/anchors.tcl
}
global_placement -density $place_density
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}
source flow/common/ties.tcl
estimate_parasitics -placement

# Stitch the scan chains by location
source flow/common/scan_stitch.tcl

# Build the reset and scan enable trees, then buffer the ports, which then drive a tree's first level
source flow/common/control_trees.tcl
estimate_parasitics -placement
buffer_ports

# Size each input port's buffer for the span of the net it drives. Repair leaves a buf_1 in place while its slew
# stays under Liberty's limit, even on a net that spans more than a millimetre.
set port_buffer_sizes {100 sg13g2_buf_1 300 sg13g2_buf_2 800 sg13g2_buf_4 1e9 sg13g2_buf_8}
set resized 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match input* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set span [expr {[net_span [[$inst findITerm X] getNet]] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach {limit cell} $port_buffer_sizes {
      if {$span <= $limit} {
        break
      }
    }
    if {[[$inst getMaster] getName] ne $cell} {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      incr resized
    }
  }
}
puts "Ports: $resized input buffers sized for their nets"

# Repair slew, capacitance and fanout, then setup; a level with long control nets also caps the wire length, and one
# whose global routes run longer than the estimate keeps a slew margin
estimate_parasitics -placement
repair_design {*}[design_repair_options]

# Repair setup unless the run asks for placement alone
if {[info exists ::env(SETUP_REPAIR)] && $::env(SETUP_REPAIR) ne ""} {
  set setup_repair $::env(SETUP_REPAIR)
}
if {$setup_repair} {
  repair_timing -setup -setup_margin $setup_margin -max_passes $setup_repair_passes

  # Take out the rebuffer chains that the repair strings on side paths, and repair again without buffering. At the
  # top these chains cost the integrator's update path more slack than they gain.
  if {[info exists rebuffer_cleanup] && "place" in $rebuffer_cleanup} {
    set removed [remove_rebuffer_chains]
    puts "Repair: $removed buffers removed from rebuffer chains"
    if {$removed > 0} {
      estimate_parasitics -placement
      repair_timing -setup -setup_margin $setup_margin -max_passes $setup_repair_passes -skip_buffering
    }
  }
}
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/4_place_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format summary > $reports/4_place_worst.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
lassign [cell_areas [ord::get_db_block]] cell_area macro_area
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set summary [open $reports/4_place_summary.txt w]
puts $summary "wns_ns [format %.3f [sta::time_sta_ui $wns]]"
puts $summary "tns_ns [format %.3f [sta::time_sta_ui $tns]]"
puts $summary "hold_ns [format %.3f [sta::time_sta_ui $hold]]"
puts $summary "cells [placed_cell_count [ord::get_db_block]]"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "core_area_um2 [format %.0f $core_area]"
puts $summary "utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]"
close $summary
puts [exec cat $reports/4_place_summary.txt]

# Fail on what the next stages can't repair, keeping the database for a look
if {[catch {check_constrained; check_supplies} message]} {
  write_db $build/4_place_failed.odb
  error $message
}

write_db $build/4_place.odb
