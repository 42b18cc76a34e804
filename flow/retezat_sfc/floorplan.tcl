# Top floorplan

source flow/retezat_sfc/settings.tcl
source flow/common/libraries.tcl
source flow/common/procs.tcl
set build $::env(BUILD_DIR)

# Read the technology, cells, memory, partition abstract and netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach name $memories {
  read_lef $memory_dir/lef/$name.lef
}
read_lef $partition_dir/$partition.lef
read_verilog $build/1_synth.v
link_design $design
source $platform_dir/setRC.tcl
read_sdc_strict constraints/$design.sdc

# Remove the buffers that mapping left, and give each tie load a tie of its own until placement shares them
remove_buffers
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]

# Swap flops for scan flops. This must come before the power grid, after which scan_replace crashes on this kit.
source flow/common/scan_replace.tcl

# Size the core around the partition stack
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_master [[ord::get_db] findMaster $partition]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set stack_height [expr {[llength $partition_instances] * $partition_height + ([llength $partition_instances] - 1) * $channel}]
set core_width [snap_up [expr {$west_column + $partition_width + $east_column}] 0.48]
set core_height [snap_up [expr {$south_strip + $stack_height}] 3.78]
puts "Core: partition [format %.2f $partition_width] x [format %.2f $partition_height] um, core [format %.2f $core_width] x [format %.2f $core_height] um"

set margin_x [snap_up $core_margin 0.48]
set margin_y [snap_up $core_margin 3.78]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/common/tracks.tcl

# Stack the partitions unmirrored from band A at the south strip to band D at the north edge, on the tracks of
# Metal1 to Metal5 so that their pins meet the top's tracks
set core [$block getCoreArea]
set x [expr {round([snap_up [expr {$margin_x + $west_column}] 0.48] * $dbu)}]
# Round the stack's foot down to the grid, since rounding it up puts band D's north edge past the core. The core
# height is rounded up, so the south strip keeps its height.
set y [expr {[$core yMax] - round($stack_height * $dbu)}]
set y [expr {round(floor($y / double($dbu) / 3.78 + 1e-9) * 3.78 * $dbu)}]
if {$y < [$core yMin] + round($south_strip * $dbu)} {
  error "the partition stack leaves a south strip under $south_strip um"
}
set partition_boxes {}
foreach name $partition_instances {
  set inst [$block findInst $name]
  $inst setOrient $partition_orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set partition_boxes $name [list $x $y [expr {$x + [$partition_master getWidth]}] [expr {$y + [$partition_master getHeight]}]]
  set y [expr {$y + [$partition_master getHeight] + round($channel * $dbu)}]
}
foreach name $partition_instances {
  lassign [dict get $partition_boxes $name] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    error "$name lies outside the core"
  }
}

# Keep the channels between partitions free of cells
set previous ""
foreach name $partition_instances {
  lassign [dict get $partition_boxes $name] x0 y0 x1 y1
  if {$previous ne ""} {
    odb::dbBlockage_create $block $x0 [lindex $previous 3] $x1 $y0
  }
  set previous [dict get $partition_boxes $name]
}

# Place the memory right under band A at its east end, pins facing south, with the gap to band A blocked
lassign [dict get $partition_boxes [lindex $partition_instances 0]] a_x0 a_y0 a_x1 a_y1
set halo [expr {round($memory_halo * $dbu)}]
foreach inst [instances_of $block $memories] {
  set master [$inst getMaster]
  set memory_y [expr {$a_y0 - round($memory_gap * $dbu) - [$master getHeight]}]
  set memory_y [expr {round(floor($memory_y / double($dbu) / 0.42) * 0.42 * $dbu)}]
  set memory_x [expr {round(floor(($a_x1 - [$master getWidth]) / double($dbu) / 0.48) * 0.48 * $dbu)}]
  $inst setOrient $memory_orientation
  $inst setLocation $memory_x $memory_y
  $inst setPlacementStatus FIRM
  odb::dbBlockage_create $block [expr {$memory_x - $halo}] [expr {$memory_y - $halo}] \
    [expr {$memory_x + [$master getWidth] + $halo}] $a_y0
}
cut_rows -halo_width_x 0 -halo_width_y $channel

# Place the pins: lanes at their band's height, clock and shared controls at the middle of the west and east
# edges, register port, supply control and test on the south edge
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
foreach {name patterns} $lane_inputs {
  lassign [dict get $partition_boxes $name] x0 y0 x1 y1
  set_io_pin_constraint -region left:[microns $y0]-[microns $y1] -pin_names [port_names $patterns]
}
foreach {name patterns} $lane_outputs {
  lassign [dict get $partition_boxes $name] x0 y0 x1 y1
  set_io_pin_constraint -region right:[microns $y0]-[microns $y1] -pin_names [port_names $patterns]
}
lassign [dict get $partition_boxes [lindex $partition_instances 1]] b_x0 b_y0 b_x1 b_y1
lassign [dict get $partition_boxes [lindex $partition_instances 2]] c_x0 c_y0 c_x1 c_y1
set middle_bottom [microns [expr {$b_y1 - 50 * $dbu}]]
set middle_top [microns [expr {$c_y0 + 50 * $dbu}]]
set_io_pin_constraint -region left:$middle_bottom-$middle_top -pin_names [port_names $west_pins]
set_io_pin_constraint -region right:$middle_bottom-$middle_top -pin_names [port_names $east_pins]

# Give each of the top's own scan chains a stretch of the south edge over its flops, which the stitch cuts into
# strips west to east in chain order
set scan_pins {}
dict for {chain span} $scan_pin_spans {
  lassign $span low high
  set pins [list [format $scan_in_pattern $chain] [format $scan_out_pattern $chain]]
  set_io_pin_constraint -region bottom:[expr {$low * $core_width}]-[expr {$high * $core_width}] -pin_names $pins
  lappend scan_pins {*}$pins
}
set other_south {}
foreach name [port_names $south_pins] {
  if {$name ni $scan_pins} {
    lappend other_south $name
  }
}
set_io_pin_constraint -region bottom:* -pin_names $other_south
place_pins -hor_layers $pin_layers -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

write_db $build/2_floorplan.odb
