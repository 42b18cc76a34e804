# Routed ECO, one round: from the database that ECO_INPUT names (5_route unless set) to the one that ECO_OUTPUT names
# (5_eco unless set), on sign-off's extraction of the input in ECO_PARASITICS

set stage_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}]
set stage_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_eco"}]
set clock_tree_built 1
source flow/common/stage.tcl
foreach name {eco_max_slew eco_slew_buffer eco_hold_margin eco_setup_margin eco_memory_clearance} {
  if {![info exists $name]} {
    error "the settings of $design give no $name"
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note where every cell stands, to find the cells that the ECO moves or changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers

# Find the row ends beside a memory. The floorplan cuts the rows with no horizontal halo, so the followpin rails
# end 0.11 to 0.17 um from the memories' own Metal1 and break M1.b. Each such row is shortened by whole sites to
# leave eco_memory_clearance um, and the rails are cut back with it. Only the memories count. The partition's own
# Metal1 stays 7.34 um inside its edge, and cutting the top's rows at the partitions would move many cells and slow
# detailed routing.
set clearance [expr {round($eco_memory_clearance * $dbu)}]
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $memories [[$inst getMaster] getName]] >= 0} {
    lappend memory_boxes [$inst getBBox]
  }
}
set cuts {}
set shortened {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set start [$box xMin]
  set end [$box xMax]
  foreach memory $memory_boxes {
    if {[$box yMax] <= [$memory yMin] || [$box yMin] >= [$memory yMax]} {
      continue
    }
    if {$start >= [$memory xMax] && $start - [$memory xMax] < $clearance} {
      set sites [expr {int(ceil(double([$memory xMax] + $clearance - $start) / $site_width))}]
      lappend cuts [list $start [expr {$start + $sites * $site_width}] [$box yMin] [$box yMax] west]
      set start [expr {$start + $sites * $site_width}]
    }
    if {$end <= [$memory xMin] && [$memory xMin] - $end < $clearance} {
      set sites [expr {int(ceil(double($end + $clearance - [$memory xMin]) / $site_width))}]
      lappend cuts [list [expr {$end - $sites * $site_width}] $end [$box yMin] [$box yMax] east]
      set end [expr {$end - $sites * $site_width}]
    }
  }
  if {$start != [$box xMin] || $end != [$box xMax]} {
    lappend shortened [list $row $start $end]
  }
}

# Shorten the rows
foreach item $shortened {
  lassign $item row start end
  set site [$row getSite]
  set name [$row getName]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $origin_y $orient $direction \
    [expr {($end - $start) / [$site getWidth]}] $spacing
}

# Group the cut ends by their x range, which every row of a channel shares
set groups [dict create]
foreach cut $cuts {
  lassign $cut x1 x2 y1 y2 side
  dict lappend groups [list $x1 $x2 $side] [list $y1 $y2]
}
proc cut_rows_at {groups xMin xMax yMin yMax} {
  set ranges {}
  dict for {range spans} $groups {
    lassign $range x1 x2
    if {$xMax <= $x1 || $xMin >= $x2} {
      continue
    }
    foreach span $spans {
      lassign $span y1 y2
      if {$yMax >= $y1 && $yMin <= $y2} {
        lappend ranges $range
        break
      }
    }
  }
  return $ranges
}

# Cut the Metal1 rails that end in a cut row end back to the shortened row. Rails that run on past the cut, as
# below a memory, are left whole.
set removed {}
set vias {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set ranges [cut_rows_at $groups [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      if {$ranges eq {}} {
        continue
      }
      if {[$box isVia]} {
        lappend vias [list $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      if {[[$box getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set xMin [$box xMin]
      set xMax [$box xMax]
      foreach range $ranges {
        lassign $range x1 x2 side
        if {$side eq "west" && $xMin >= $x1 && $xMin < $x2} {
          lappend removed [list $xMin [$box yMin] [expr {min($xMax, $x2)}] [$box yMax]]
          set xMin $x2
        } elseif {$side eq "east" && $xMax > $x1 && $xMax <= $x2} {
          lappend removed [list [expr {max($xMin, $x1)}] [$box yMin] $xMax [$box yMax]]
          set xMax $x1
        }
      }
      if {$xMin == [$box xMin] && $xMax == [$box xMax]} {
        continue
      }
      if {$xMax > $xMin} {
        odb::dbSBox_create $swire [$box getTechLayer] $xMin [$box yMin] $xMax [$box yMax] [$box getWireShapeType]
      }
      odb::dbSBox_destroy $box
    }
  }
}

# Take out each via that stood on a removed piece of rail, with the rest of its stack above it, since it would land
# on nothing beside the memory. At the top, a TopMetal1 strap puts such a stack on a rail end at the 64x64 memory's
# east edge. The strap keeps its other stacks.
set dropped 0
foreach via $vias {
  lassign $via box vx1 vy1 vx2 vy2
  foreach piece $removed {
    lassign $piece x1 y1 x2 y2
    if {$vx2 > $x1 && $vx1 < $x2 && $vy2 > $y1 && $vy1 < $y2} {
      odb::dbSBox_destroy $box
      incr dropped
      break
    }
  }
}
puts "ECO: $dropped grid vias taken out with the rail ends under them"

# Free the cells that stood in the cut ends, for detailed placement to move
set displaced {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] &&
      [cut_rows_at $groups [expr {[$box xMin] + 1}] [expr {[$box xMax] - 1}] [expr {[$box yMin] + 1}] [expr {[$box yMax] - 1}]] ne {}} {
    lappend displaced [$inst getName]
  }
}
puts "ECO: [llength $shortened] rows shortened at [llength $cuts] memory edges in [dict size $groups] channels,\
  [llength $removed] rail ends cut back, [llength $displaced] cells to move"

# Read sign-off's extraction of the routed partition, one SPEF a corner, which the make rule has signoff write into
# ECO_PARASITICS. Its slow and fast corners scale the wire capacitance, so the flow's own nominal extraction
# missed most of sign-off's slew and hold misses. Nets that the repairs add or change get placement estimates.
set parasitics $::env(ECO_PARASITICS)
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  set files [glob -nocomplain $parasitics/${corner}_*.spef]
  if {[llength $files] != 1} {
    error "expected one SPEF for the $corner corner in $parasitics, found [llength $files]"
  }
  read_spef -corner $corner [lindex $files 0]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -violators -corner slow -no_line_splits > $reports/${stage_output}_before_electrical.rpt
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]

# Return each net with a pin over the slew limit at the slow corner, with its driving cell
proc slew_violations {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -corner slow -no_line_splits
  set report [utl::teeStringEnd]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    # A slack that rounds to zero is printed without its minus sign
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      error "cannot read the slew report line '$line'"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "the slew report names $name, which is no pin of a cell"
    }
    # A port's pin has no net in the timer: take the net of the port by its name
    set sta_net [$pin net]
    if {$sta_net eq "NULL"} {
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "the slew report names $name, which has no net"
      }
      set net [$bterm getNet]
    } else {
      set net [sta::sta_to_db_net $sta_net]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "the net [$net getName] over the slew limit is driven by no cell"
    }
    dict set nets [$net getName] $driver
  }
  return $nets
}

# Buffer each net over eco_max_slew at its driver. Most such drivers are gates made in one size only (o21ai_1,
# nand4_1) with 800 um of wire to a register. repair_design is not used here, because it also splits every net that
# antenna diodes take over the Liberty fanout limit of 8, which sign-off doesn't count.
set_max_transition $eco_max_slew [current_design]
set slew_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set nets [slew_violations]
  if {[dict size $nets] == 0} {
    break
  }
  dict for {name driver} $nets {
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $eco_slew_buffer -net [sta::find_net $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_slew_ -net_name eco_slew_net_
    incr slew_buffers
  }
  puts "ECO: slew round $round, $slew_buffers buffers"
}
set left [dict size [slew_violations]]
if {$left > 0} {
  error "$left nets stay over the slew target of $eco_max_slew ns after three rounds of buffering"
}

# Buffer each output over its capacitance limit next to its pin. The 64x64 memory's outputs at the top drive up to
# 90 fF of wire and loads against their 64 fF limit.
proc capacitance_violations {} {
  utl::teeStringBegin
  report_check_types -max_capacitance -violators -corner slow -no_line_splits
  set report [utl::teeStringEnd]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      error "cannot read the capacitance report line '$line'"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "the capacitance report names $name, which is no pin of a cell"
    }
    lappend drivers [sta::sta_to_db_pin $pin]
  }

  # Add memory outputs over the level's own share of their limit, because the reroute after a round lengthens the
  # wires beside the nets that it changes
  global eco_memory_max_capacitance memories block
  if {[info exists eco_memory_max_capacitance]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $memories} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || $iterm in $drivers} {
          continue
        }
        utl::teeStringBegin
        report_net -corner slow -digits 5 [[$iterm getNet] getName]
        set report [utl::teeStringEnd]
        if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $report -> load]} {
          error "cannot read the load of [[$iterm getNet] getName]"
        }
        if {$load > $eco_memory_max_capacitance} {
          lappend drivers $iterm
        }
      }
    }
  }
  return $drivers
}

# Buffer the outputs over their limit, in up to three rounds
proc buffer_capacitance {} {
  global eco_capacitance_buffer dbu capacitance_buffers
  for {set round 1} {$round <= 3} {incr round} {
    set drivers [capacitance_violations]
    if {[llength $drivers] == 0} {
      break
    }
    foreach iterm $drivers {
      set box [$iterm getBBox]
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
      insert_buffer -buffer_cell $eco_capacitance_buffer -net [sta::find_net [[$iterm getNet] getName]] \
        -location [list $x $y] -buffer_name eco_load_ -net_name eco_load_net_
      incr capacitance_buffers
    }
    puts "ECO: capacitance round $round, $capacitance_buffers buffers"
  }
  set left [llength [capacitance_violations]]
  if {$left > 0} {
    error "$left pins stay over their capacitance limit after three rounds of buffering"
  }
}

set capacitance_buffers 0
if {[info exists eco_capacitance_buffer]} {
  buffer_capacitance
}

# Return the nets on failing setup paths whose driver's output slew at the slow corner is over the given slew, with
# the driver's output pin, leaving out nets driven by buffers and inverters, which the repair by sizing takes up
proc slow_drivers {slew target} {
  global eco_max_slew
  set_max_transition $slew [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators -corner slow -no_line_splits
  set report [utl::teeStringEnd]
  set_max_transition $eco_max_slew [current_design]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    # A slack that rounds to zero is printed without its minus sign
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      error "cannot read the slew report line '$line'"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "the slew report names $name, which is no pin of a cell"
    }
    # A port's pin has no net in the timer: take the net of the port by its name
    set sta_net [$pin net]
    if {$sta_net eq "NULL"} {
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "the slew report names $name, which has no net"
      }
      set net [$bterm getNet]
    } else {
      set net [sta::sta_to_db_net $sta_net]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      # The cell is found once for each corner's library
      set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
      if {$driver eq "NULL" || $cell eq ""} {
        error "cannot find the driver of [$net getName] for timing"
      }
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        continue
      }
      if {[get_property $driver slack_max] < $target} {
        dict set nets [$net getName] $iterm
      }
    }
  }
  return $nets
}

# Repair setup where the settings ask for it. Sign-off holds scan_en constant in every mode, so paths from the
# port are cut here, or the repair would spend its passes on scan enable paths that no mode times. Pin swaps and
# buffer removal, remove_buffers too, stop the incremental global route on routed nets (GRT-0703).
# Registers are not sized, since a register of another size moves its clock pin and its clock net is then routed
# again, which the ECO's view of the clock tree doesn't see. Sign-off can then read hold far worse than the ECO.
# The repair only sizes. Its buffering strings chains of sg13g2_buf_1 whose nets have no wire yet, so the ECO's view
# underrates their delay and sign-off reads the path far worse once they are routed. Instead, each net on a failing
# path whose driver's slew is over eco_setup_slew gets eco_slew_buffer at its driver first. Most such drivers are
# registers, which the ECO doesn't size, or gates made in one size only (o21ai_1, nand4_1, a221oi_1) on long wires.
if {[info exists eco_setup_repair] && $eco_setup_repair} {
  set_false_path -from [get_ports $scan_enable]
  set driver_buffers 0
  if {[info exists eco_setup_slew]} {
    for {set round 1} {$round <= 2} {incr round} {
      set nets [slow_drivers $eco_setup_slew $eco_setup_target]
      if {[dict size $nets] == 0} {
        break
      }
      dict for {name iterm} $nets {
        set box [$iterm getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        insert_buffer -buffer_cell $eco_slew_buffer -net [sta::find_net $name] -location [list $x $y] \
          -buffer_name eco_drive_ -net_name eco_drive_net_
        incr driver_buffers
      }
      puts "ECO: driver round $round, $driver_buffers buffers, setup\
        [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
    }
  }
  set registers [all_registers -cells]
  set_dont_touch $registers
  repair_timing -setup -setup_margin $eco_setup_target -max_passes $setup_repair_passes -skip_pin_swap \
    -skip_buffer_removal -skip_gate_cloning -skip_buffering
  unset_dont_touch $registers
  puts "ECO: setup repair to [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
}

# Repair hold. Hold buffers must leave eco_setup_margin of setup slack at sign-off's slow corner.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

# Buffer outputs over their capacitance limit once more, since the repairs size up loads and can push a 64x64
# memory output past its 64 fF limit again
if {[info exists eco_capacitance_buffer]} {
  buffer_capacitance
}

# Stop if the repairs cost setup: slack must stay positive, or where it was already negative, no worse
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "ECO: after repair, setup [format %.3f $setup_slack] ns (before [format %.3f $setup_before]),\
  hold [format %.3f $hold_slack] ns"
if {$setup_slack < min(0.0, $setup_before)} {
  write_db $build/${stage_output}_failed.odb
  error "setup slack after the repairs is [format %.3f $setup_slack] ns"
}

# Place the new and changed cells, holding every other cell where it is
set moving [dict create]
foreach name $displaced {
  dict set moving $name 1
}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moving $name] || ![dict exists $before $name]} {
    continue
  }
  if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net of a new, moved or changed cell, for the router to route again
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $changed cells new, moved or changed, [dict size $touched] nets to route again"
global_connect
global_route -end_incremental -congestion_report_file $reports/${stage_output}_congestion.rpt

# Route
detailed_route -output_drc $reports/${stage_output}_drc.rpt -drc_report_iter_step 10 -verbose 1

# Repair antennas as the route stage does, with the rows empty of fill
set round 0
while {[check_antennas -report_file $reports/${stage_output}_antennas.rpt] && $round < $antenna_iterations} {
  if {[catch {
    repair_antennas $antenna_diode
    check_placement -verbose
    global_connect
    detailed_route -output_drc $reports/${stage_output}_drc.rpt -verbose 1
  } message]} {
    write_db $build/${stage_output}_failed.odb
    error "antenna repair after the ECO failed: $message"
  }
  incr round
}

# Count the router's markers, and stop if its report disagrees
set markers [detailed_route_num_drvs]
set listed 0
if {[file exists $reports/${stage_output}_drc.rpt]} {
  set listed [regexp -all -line {^\s*violation type:} [exec cat $reports/${stage_output}_drc.rpt]]
}
if {$listed != $markers} {
  write_db $build/${stage_output}_failed.odb
  error "the router counts $markers markers, $reports/${stage_output}_drc.rpt lists $listed"
}
set antennas [check_antennas -report_file $reports/${stage_output}_antennas.rpt]

# Report on sign-off's extraction from before the ECO, with estimates on the changed nets
write_timing_reports $stage_output
write_summary $stage_output [list drc $markers antenna_nets $antennas antenna_rounds $round rows_shortened [llength $shortened] \
  rail_ends_cut [llength $removed] cells_changed $changed nets_rerouted [dict size $touched]]

write_db $build/$stage_output.odb
