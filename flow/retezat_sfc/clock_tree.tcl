# Top clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_master [[ord::get_db] findMaster $cts_root_buffer]
set tree_count 0
set pad_count 0

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc new_buffer {master name x y} {
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Connect the loads to a new net driven by the buffer
proc drive {buffer loads} {
  set net [odb::dbNet_create $::block [$buffer getName]_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin $loads {
    $pin connect $net
  }
  return $net
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc centre {pins} {
  set xs 0
  set ys 0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    incr xs $x
    incr ys $y
  }
  return [list [expr {$xs / [llength $pins]}] [expr {$ys / [llength $pins]}]]
}

# Group the pins by location in eights with a buffer at each group's centre, level by level, until at most the given
# count of inputs is left, and return those inputs
proc group_tree {loads prefix {top 1}} {
  set level 0
  while {[llength $loads] > $top} {
    set inputs {}
    foreach group [split_by_location $loads $::cts_cluster_size] {
      set buffer [new_buffer $::tree_master ${prefix}_${level}_[llength $inputs] {*}[centre $group]]
      drive $buffer $group
      lappend inputs [$buffer findITerm A]
      incr ::tree_count
    }
    set loads $inputs
    incr level
  }
  return $loads
}

proc over_partition {x y} {
  foreach box $::partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Buffer a path given by its corners (in um): a buffer at the start and then every cts_repeater_distance, except over
# the partitions and their channels, where no cell can stand. The last buffer drives the loads.
# Return the first buffer's input.
proc repeated_path {prefix points loads} {
  set step [um $::cts_repeater_distance]
  set corners {}
  foreach {x y} $points {
    lappend corners [list [um $x] [um $y]]
  }
  set sites [list [lindex $corners 0]]
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set along $step} {$along < $length} {incr along $step} {
      set x [expr {$x0 + ($x1 - $x0) * double($along) / $length}]
      set y [expr {$y0 + ($y1 - $y0) * double($along) / $length}]
      if {![over_partition $x $y]} {
        lappend sites [list $x $y]
      }
    }
  }
  for {set index [expr {[llength $sites] - 1}]} {$index >= 0} {incr index -1} {
    set buffer [new_buffer $::tree_master ${prefix}_$index {*}[lindex $sites $index]]
    drive $buffer $loads
    set loads [list [$buffer findITerm A]]
    incr ::tree_count
  }
  return [lindex $loads 0]
}

# Feed the given inputs from a spine of tree buffers, cts_repeater_distance apart, that runs both ways from the entry
# point along the side. Each spine buffer drives the next one outwards and the inputs nearest to it. Return the
# entry buffer's input.
proc spine {prefix roots axis fixed entry} {
  set step [um $::cts_repeater_distance]
  set taps [dict create]
  foreach root $roots {
    set position [lindex [pin_location $root] $axis]
    dict lappend taps [expr {round(($position - $entry) / double($step))}] $root
  }
  if {![dict exists $taps 0]} {
    dict set taps 0 {}
  }
  set indices [lsort -integer [dict keys $taps]]
  set first [lindex $indices 0]
  set last [lindex $indices end]
  set outer [dict create]
  foreach direction {-1 1} {
    set end [expr {$direction < 0 ? $first : $last}]
    set next {}
    for {set index $end} {$index * $direction > 0} {incr index [expr {-$direction}]} {
      set loads [concat $next [expr {[dict exists $taps $index] ? [dict get $taps $index] : {}}]]
      set position [expr {$entry + $index * $step}]
      set point [expr {$axis ? [list $fixed $position] : [list $position $fixed]}]
      set buffer [new_buffer $::tree_master ${prefix}_[expr {$index < 0 ? "m[expr {-$index}]" : $index}] {*}$point]
      drive $buffer [tap_loads $loads ${prefix}_$index]
      set next [list [$buffer findITerm A]]
      incr ::tree_count
    }
    dict set outer $direction $next
  }
  set loads [concat [dict get $outer -1] [dict get $outer 1] [dict get $taps 0]]
  set point [expr {$axis ? [list $fixed $entry] : [list $entry $fixed]}]
  set buffer [new_buffer $::tree_master ${prefix}_0 {*}$point]
  drive $buffer [tap_loads $loads ${prefix}_0]
  incr ::tree_count
  return [$buffer findITerm A]
}

# Feed a side's tiles from a tree that halves the side about its entry point, level by level, with wires of equal
# length on both halves, so that every tile is reached at the same time at every corner. Wires longer than
# cts_repeater_distance get repeaters. Return the input of the buffer at the entry point.
proc halving_tree {prefix roots axis fixed centre {half ""}} {
  if {$half eq ""} {
    set half 0
    foreach root $roots {
      set half [expr {max($half, abs([lindex [pin_location $root] $axis] - $centre))}]
    }
  }
  set point [expr {$axis ? [list $fixed $centre] : [list $centre $fixed]}]
  set buffer [new_buffer $::tree_master $prefix {*}$point]
  incr ::tree_count
  if {$half <= [um $::cts_tile_length] / 2} {
    drive $buffer [tap_loads $roots $prefix]
    return [$buffer findITerm A]
  }
  set quarter [expr {$half / 2}]
  set loads {}
  foreach side {-1 1} name {low high} {
    set part {}
    foreach root $roots {
      set position [lindex [pin_location $root] $axis]
      if {($position < $centre) == ($side < 0)} {
        lappend part $root
      }
    }
    if {![llength $part]} {
      continue
    }
    set child_centre [expr {$centre + $side * $quarter}]
    set child [halving_tree ${prefix}_$name $part $axis $fixed $child_centre $quarter]
    if {$quarter > [um $::cts_repeater_distance]} {
      set from [expr {$axis ? [list $fixed $centre] : [list $centre $fixed]}]
      set to [expr {$axis ? [list $fixed $child_centre] : [list $child_centre $fixed]}]
      set child [repeated_path ${prefix}_${name}_wire [list {*}[microns $from] {*}[microns $to]] [list $child]]
    }
    lappend loads $child
  }
  drive $buffer $loads
  return [$buffer findITerm A]
}

# Keep a spine buffer's fanout within the limit
proc tap_loads {loads prefix} {
  if {[llength $loads] <= $::cts_cluster_size} {
    return $loads
  }
  return [group_tree $loads ${prefix}_tap $::cts_cluster_size]
}

proc pin_point {pin} {
  if {[[[$pin getInst] getMaster] isBlock]} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [pin_location $pin]
}

proc microns {point} {
  return [list [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]]
}

# Find the partitions' boxes, with the channels between them
set partition_boxes {}
foreach name $partition_instances {
  set box [[$block findInst $name] getBBox]
  lappend partition_boxes [list [$box xMin] [expr {[$box yMin] - [um $channel]}] [$box xMax] [expr {[$box yMax] + [um $channel]}]]
}

# Read the partitions' insertion delay from the slow view: the mean of the shortest and longest clock tree path
set view [open [dict get $block_libraries slow]]
set text [read $view]
close $view
set arcs {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} {
    error "Clock tree: no $kind arc in [dict get $block_libraries slow]"
  }
  lappend arcs $value
}
set partition_insertion [expr {([lindex $arcs 0] + [lindex $arcs 1]) / 2.0}]
puts "Clock tree: partition insertion delay [format %.3f $partition_insertion] ns (slow view, $arcs)"

# Sort the clock's sinks: partition pins, band D's clock gate, and the top's registers and gates by column and strip
set clock_net [[$block findBTerm clk] getNet]
set band_d_gate [[[$block findNet bandd_clk] getFirstOutput] getInst]
set band_a_box [[$block findInst u_band_a] getBBox]
set west_edge [$band_a_box xMin]
set east_edge [$band_a_box xMax]
set strip_top [$band_a_box yMin]
set sinks [dict create partitions {}]
set groups [dict create]
foreach pin [clock_sinks $clock_net] {
  $pin disconnect
  set inst [$pin getInst]
  if {[lsearch -exact $partition_instances [$inst getName]] >= 0 || $inst eq $band_d_gate} {
    dict lappend sinks partitions $pin
    continue
  }
  lassign [pin_location $pin] x y
  if {$x < $west_edge} {
    set side west
  } elseif {$x > $east_edge} {
    set side east
  } else {
    set side south
  }
  set kind [expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? "gates" : "registers"}]
  dict lappend groups $side,$kind $pin
}

# Build each clock gate's own tree, so that the gate counts as one sink above. The gate cell is weak and its registers
# can lie a millimetre along the side from it, so it drives a spine from beside it, which taps groups of eight.
set index 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [$net getName] eq "bandd_clk"} {
    continue
  }
  $net setSigType CLOCK
  set loads [clock_sinks $net]
  lassign [pin_location [$inst findITerm GCLK]] x0 y0
  set reach 0
  foreach pin $loads {
    lassign [pin_location $pin] x y
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }
  if {[llength $loads] <= $cts_gate_fanout && $reach < [um $cts_gate_reach]} {
    incr index
    continue
  }
  foreach pin $loads {
    $pin disconnect
  }
  set leaves {}
  foreach group [split_by_location $loads $cts_cluster_size] {
    set buffer [new_buffer $tree_master clkgate_${index}_leaf_[llength $leaves] {*}[centre $group]]
    drive $buffer $group
    lappend leaves [$buffer findITerm A]
    incr tree_count
  }
  if {$x0 < $west_edge || $x0 > $east_edge} {
    [spine clkgate_${index} $leaves 1 $x0 $y0] connect $net
  } else {
    [spine clkgate_${index} $leaves 0 $y0 $x0] connect $net
  }
  incr index
}

# Build a tree for each tile of each side, one for its gates and one for its registers, since a gate's own tree makes
# it a later sink
set side_axis {west 1 east 1 south 0}
set side_roots [dict create]
foreach side {west east south} {
  set axis [dict get $side_axis $side]
  foreach kind {gates registers} {
    if {![dict exists $groups $side,$kind]} {
      continue
    }
    set tiles [dict create]
    foreach pin [dict get $groups $side,$kind] {
      dict lappend tiles [expr {[lindex [pin_location $pin] $axis] / [um $cts_tile_length]}] $pin
    }
    dict for {tile pins} $tiles {
      dict lappend side_roots $side [group_tree $pins clk${side}_${kind}_$tile]
    }
  }
}

# Run a trunk from the port to each side's spine and to each partition pin, down and up the west column. The south
# strip's spine starts at its middle. The east column's trunk crosses the partitions unbuffered in the channel
# nearest the port, where no cell can stand.
set port_box [[$block findBTerm clk] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set column_x [expr {$west_edge / $dbu / 2.0}]
set east_x [expr {($east_edge + [[$block getCoreArea] xMax]) / 2.0 / $dbu}]
set strip_y [expr {$strip_top / $dbu / 2.0}]
set strip_middle [expr {($west_edge + $east_edge) / 2.0 / $dbu}]
set crossing_y 1e9
foreach box $partition_boxes {
  set gap [expr {([lindex $box 3] - [um $channel]) / $dbu + $channel / 2.0}]
  if {abs($gap - $port_y) < abs($crossing_y - $port_y)} {
    set crossing_y $gap
  }
}
set heads [list [halving_tree clkwest [dict get $side_roots west] 1 [um $column_x] [um $port_y]]]
set entry [halving_tree clkeast [dict get $side_roots east] 1 [um $east_x] [um $crossing_y]]
lappend heads [repeated_path clktrunk_east [list $column_x $port_y $column_x $crossing_y $east_x $crossing_y] [list $entry]]
set entry [halving_tree clksouth [dict get $side_roots south] 0 [um $strip_y] [um $strip_middle]]
lappend heads [repeated_path clktrunk_south [list $column_x $port_y $column_x $strip_y $strip_middle $strip_y] [list $entry]]
foreach pin [dict get $sinks partitions] {
  set name [[$pin getInst] getName]
  if {[$pin getInst] eq $band_d_gate} {
    set name band_d_gate
  }
  lassign [microns [pin_point $pin]] x y
  lappend heads [repeated_path clktrunk_$name [list $column_x $port_y $column_x $y] [list $pin]]
}

# Carry band D's gated clock up the column to its pin
set gated_net [$block findNet bandd_clk]
set band_d_pin [lindex [clock_sinks $gated_net] 0]
$band_d_pin disconnect
lassign [microns [pin_point [$band_d_gate findITerm GCLK]]] x0 y0
lassign [microns [pin_point $band_d_pin]] x1 y1
[repeated_path clkbandd [list $column_x $y0 $column_x $y1] [list $band_d_pin]] connect $gated_net

# Drive the trunks from one buffer at the port
set root [new_buffer $tree_master clkroot [um 4] [um $port_y]]
drive $root $heads
[$root findITerm A] connect $clock_net
incr tree_count

# Register port clock: one tree from its port
set reg_net [[$block findBTerm reg_clk] getNet]
set loads [clock_sinks $reg_net]
foreach pin $loads {
  $pin disconnect
}
set roots {}
foreach kind {gates registers} {
  set pins {}
  foreach pin $loads {
    if {[string match sg13g2_slgcp_* [[[$pin getInst] getMaster] getName]] == ($kind eq "gates")} {
      lappend pins $pin
    }
  }
  if {[llength $pins]} {
    lappend roots {*}[group_tree $pins clkreg_$kind]
  }
}
set reg_root [lindex [group_tree $roots clkreg] 0]
set port_box [[$block findBTerm reg_clk] getBBox]
lassign [microns [pin_point $reg_root]] x y
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
[repeated_path clkregtrunk [list $port_x 4 $port_x $y $x $y] [list $reg_root]] connect $reg_net
puts "Clock tree: $tree_count tree buffers"

# Legalize before the delays are read
global_connect
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Balance each clock: find the latest register under every tree pin (a partition's pin counts with its insertion
# delay), and pad each pin whose registers are all early by a chain of pad cells in front of it, from the root down,
# so that one chain serves a whole early branch. Pads only add delay, so each round rounds down and a later round
# finishes the remainder.
proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return [[$inst findITerm X] getNet]
  }
  if {[string match sg13g2_slgcp_* $master]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc latest {iterm} {
  if {[info exists ::latest($iterm)]} {
    return $::latest($iterm)
  }
  set inst [$iterm getInst]
  set net [tree_output $inst]
  if {$net ne ""} {
    set late -1e9
    foreach load [clock_sinks $net] {
      set late [expr {max($late, [latest $load])}]
    }
  } else {
    set late [get_property [sta_pin $iterm] arrival_max_rise]
    if {[lsearch -exact $::partition_instances [$inst getName]] >= 0} {
      set late [expr {$late + $::partition_insertion}]
    }
  }
  set ::latest($iterm) $late
  return $late
}

proc pad {iterm target shift} {
  set inst [$iterm getInst]
  set net [tree_output $inst]
  set early [expr {$target - [latest $iterm] - $shift - $::cts_pad_least}]
  if {$net eq ""} {
    set early [expr {$early - $::cts_pad_register}]
  }
  set cells {}
  set added 0.0
  set smallest [lindex $::cts_pad_cells end]
  foreach {name delay} $::cts_pad_cells {
    while {$added + $delay + ($delay > $smallest ? $smallest : 0.0) <= $early} {
      lappend cells $name
      set added [expr {$added + $delay}]
    }
  }
  if {[llength $cells]} {
    set input [$iterm getNet]
    $iterm disconnect
    lassign [pin_location $iterm] x y
    foreach name $cells {
      set cell [new_buffer [[ord::get_db] findMaster $name] clkpad_$::pad_count $x $y]
      [$cell findITerm A] connect $input
      set input [odb::dbNet_create $::block clkpad_${::pad_count}_net]
      $input setSigType CLOCK
      [$cell findITerm X] connect $input
      incr ::pad_count
    }
    $iterm connect $input
    set shift [expr {$shift + $added + $::cts_pad_least}]
  }
  if {$net ne ""} {
    foreach load [clock_sinks $net] {
      pad $load $target $shift
    }
  }
}

set roots [list [$root findITerm A] $reg_root]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set targets {}
foreach root_pin $roots {
  lappend targets [latest $root_pin]
}
foreach round {1 2 3} {
  foreach root_pin $roots target $targets {
    pad $root_pin $target 0.0
  }
  estimate_parasitics -placement
  detailed_placement
  estimate_parasitics -placement
  array unset latest
  set reached {}
  foreach root_pin $roots {
    lappend reached [format %.3f [latest $root_pin]]
  }
  puts "Clock tree: balancing round $round, $pad_count pad cells, targets [format {%.3f %.3f} {*}$targets] ns, latest $reached ns"
}

# Report the registers' slow-corner latency for each clock, and each partition pin's arrival with its insertion delay
set out [open $reports/5_cts_balance.rpt w]
puts $out "Slow corner, late arrivals at the placement estimate; $pad_count pad cells, $tree_count tree buffers"
foreach clock {clk reg_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $partition} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  puts $out [format "%-8s registers %5d  min %.3f  1%% %.3f  mean %.3f  99%% %.3f  max %.3f ns" $clock $count \
    [lindex $arrivals 0] [lindex $arrivals [expr {$count / 100}]] [expr {[tcl::mathop::+ {*}$arrivals] / $count}] \
    [lindex $arrivals [expr {$count - 1 - $count / 100}]] [lindex $arrivals end]]
}
foreach name $partition_instances {
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  puts $out [format "%-8s clk pin %.3f ns, with insertion delay %.3f ns" $name $arrival [expr {$arrival + $partition_insertion}]]
}
close $out
puts [exec cat $reports/5_cts_balance.rpt]
