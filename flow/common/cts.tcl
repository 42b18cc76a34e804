# Clock tree

set stage_input 4_place
set clock_tree_built 0
source flow/common/stage.tcl

# Build the tree
repair_clock_inverters
set macro_clustering {}
if {[info exists cts_macro_cluster_size]} {
  set macro_clustering [list -macro_clustering_size $cts_macro_cluster_size \
    -macro_clustering_max_diameter $cts_macro_cluster_diameter]
}
if {[info exists cts_extra_options]} {
  lappend macro_clustering {*}$cts_extra_options
}
if {[file exists flow/$design/clock_tree.tcl]} {
  source flow/$design/clock_tree.tcl
} else {
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -root_buf $cts_root_buffer -buf_list $cts_buffers -repair_clock_nets {*}$macro_clustering
}
set_propagated_clock [all_clocks]

# Split the loads of any tree net that is still above the fanout limit. Where the H-tree's upper levels have no
# length, the builder drops their buffers and one buffer drives every branch below (16 on a small gated net).
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $cts_cluster_size || $driver eq "" || ![[[$driver getInst] getMaster] isCore]} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    set master [[ord::get_db] findMaster [lindex $cts_buffers end]]
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  while {[llength $loads] > $cts_cluster_size} {
    set inputs {}
    foreach group [split_by_location $loads $cts_cluster_size] {
      set xs 0
      set ys 0
      foreach pin $group {
        lassign [pin_location $pin] x y
        incr xs $x
        incr ys $y
      }
      set buffer [odb::dbInst_create $block $master clksplit_$split]
      $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block clksplit_net_$split]
      $output setSigType CLOCK
      [$buffer findITerm X] connect $output
      foreach pin $group {
        $pin connect $output
      }
      lappend inputs [$buffer findITerm A]
      incr split
    }
    set loads $inputs
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  puts "Clock tree: [$net getName] split into [llength $loads] branches"
}
global_connect

# Legalize the tree's buffers
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
write_clock_reports 5_cts_tree
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format summary > $reports/5_cts_before_repair.rpt
puts "Tree built: WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
  hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns before the port budgets move"

# Read the constraints again, so that the port budgets count from the registers' mean arrival on the built tree
set ::clock_tree_built 1
read_sdc_strict constraints/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold with a small margin at both corners. Where the settings ask, the rebuffer chains that the
# setup repair strings on side paths come out first, and setup is repaired again by sizing after the hold repair,
# since a hold buffer at a shared driver can delay a setup path.
repair_timing -setup -setup_margin $cts_setup_margin -max_passes $setup_repair_passes
if {[info exists rebuffer_cleanup] && "cts" in $rebuffer_cleanup} {
  set removed [remove_rebuffer_chains]
  puts "Repair: $removed buffers removed from rebuffer chains"
  if {$removed > 0} {
    # The chains also carry long wires, which get repeaters again as at placement before the repair by sizing
    estimate_parasitics -placement
    repair_design {*}[design_repair_options]
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $cts_setup_margin -max_passes $setup_repair_passes -skip_buffering
  }
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists resize_after_hold] && $resize_after_hold} {
  repair_timing -setup -setup_margin $cts_setup_margin -max_passes $setup_repair_passes -skip_buffering \
    -skip_buffer_removal
}
global_connect

# Legalize the repair's cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report
write_timing_reports 5_cts
write_clock_reports 5_cts
write_summary 5_cts

write_db $build/5_cts.odb
