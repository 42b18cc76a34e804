# Routed ECO

set stage_input 5_route
set clock_tree_built 1
source flow/common/stage.tcl
foreach name {eco_hold_margin eco_setup_margin eco_slew_margin eco_memory_clearance} {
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
# leave eco_memory_clearance um, and the rails are cut back with it.
set clearance [expr {round($eco_memory_clearance * $dbu)}]
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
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
        lappend vias [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

# Stop if a via stood on a removed piece of rail
foreach via $vias {
  lassign $via name vx1 vy1 vx2 vy2
  foreach piece $removed {
    lassign $piece x1 y1 x2 y2
    if {$vx2 > $x1 && $vx1 < $x2 && $vy2 > $y1 && $vy1 < $y2} {
      error "via of $name at $vx1 $vy1 stood on a rail end cut for a memory"
    }
  }
}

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

# Extract the routed database in a session of its own. Extraction drops the router's patches from the database it
# runs on, and the router then found 364,638 markers in it.
set extract_script $build/5_eco_extract.tcl
set out [open $extract_script w]
puts $out "read_db $build/$stage_input.odb"
puts $out "define_process_corner -ext_model_index 0 nominal"
puts $out "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $out "write_spef $build/5_eco_before.spef"
close $out
exec openroad -exit -no_init -threads $::env(NUM_CORES) $extract_script >@ stdout 2>@ stderr

# Read the parasitics at both corners. The platform's rules are nominal, and sign-off scales them by about 1.12 and
# 0.88 for its slow and fast corners, which the margins below cover.
global_route -start_incremental
foreach corner $corners {
  read_spef -corner $corner $build/5_eco_before.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -violators > $reports/5_eco_before_electrical.rpt

# Repair slew, then hold. Hold buffers must leave setup slack of eco_setup_margin at the nominal extraction, which
# sign-off's slow corner takes away.
repair_design -slew_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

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

# Route the nets on a memory pin or a port again as well. Their wires end off the track grid at the pin, and the
# router stopped on one when it read it back (DRT-1010 on net8709 at the weight memory).
set edge_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set edge [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set edge 1
      break
    }
  }
  if {$edge} {
    dict set touched [$net getName] $net
    incr edge_nets
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $changed cells new, moved or changed, [dict size $touched] nets to route again ($edge_nets for a memory pin\
  or a port alone)"
global_connect
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

# Route
detailed_route -output_drc $reports/5_eco_drc.rpt -drc_report_iter_step 10 -verbose 1

# Repair antennas as the route stage does, with the rows empty of fill
set round 0
while {[check_antennas -report_file $reports/5_eco_antennas.rpt] && $round < $antenna_iterations} {
  if {[catch {
    repair_antennas $antenna_diode
    check_placement -verbose
    global_connect
    detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
  } message]} {
    write_db $build/5_eco_failed.odb
    error "antenna repair after the ECO failed: $message"
  }
  incr round
}

# Count the router's markers, and stop if its report disagrees
set markers [detailed_route_num_drvs]
set listed 0
if {[file exists $reports/5_eco_drc.rpt]} {
  set listed [regexp -all -line {^\s*violation type:} [exec cat $reports/5_eco_drc.rpt]]
}
if {$listed != $markers} {
  write_db $build/5_eco_failed.odb
  error "the router counts $markers markers, $reports/5_eco_drc.rpt lists $listed"
}
set antennas [check_antennas -report_file $reports/5_eco_antennas.rpt]

# Report, with slacks from the extraction before the ECO and estimates on the changed nets
write_timing_reports 5_eco
write_summary 5_eco [list drc $markers antenna_nets $antennas antenna_rounds $round rows_shortened [llength $shortened] \
  rail_ends_cut [llength $removed] cells_changed $changed nets_rerouted [dict size $touched]]

write_db $build/5_eco.odb
