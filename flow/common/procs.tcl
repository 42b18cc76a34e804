# Shared procedures

# Round up to a multiple of the grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Standard cell area and macro area, in um2
proc cell_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Instances of the given masters, in the order of the list
proc instances_of {block masters} {
  set found {}
  foreach name $masters {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $name} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Port names that match the patterns
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Read an SDC and stop on any name that matches nothing
proc read_sdc_strict {path} {
  utl::teeStringBegin
  read_sdc $path
  set text [utl::teeStringEnd]
  if {[regexp -line {^.*not found.*$} $text line]} {
    error "$path names an object that does not exist: $line"
  }
}

# Stop on unconstrained endpoints and unclocked registers. An endpoint that only a set_max_delay reaches (an
# asynchronous input into its synchronizer) has a path with a required time, so it counts as constrained.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set text [utl::teeStringEnd]
  set open {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: .*unconstrained endpoint} $line]} {
      set section endpoints
    } elseif {[regexp {^Warning: } $line]} {
      error "timing is incomplete: $line"
    } elseif {$section eq "endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
        lappend open $name
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] endpoints are unconstrained: [lrange $open 0 9]"
  }
}

# Stop on a supply pin that is open or a grid that leaves cells floating
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "Open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are open"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}

# Placed cells, without fill, decap or taps
proc placed_cell_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match sg13g2_fill_* $name] && ![string match sg13g2_decap_* $name]} {
      incr count
    }
  }
  return $count
}

# Split pins into groups of at most the fanout limit, halving along the longer side
proc split_by_location {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] $pin]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

proc pin_location {pin} {
  if {[string match *dbBTerm* $pin]} {
    set box [$pin getBBox]
  } else {
    set box [[$pin getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Options of repair_design at placement and at the clock tree
proc design_repair_options {} {
  set options {}
  if {[info exists ::max_wire_length]} {
    lappend options -max_wire_length $::max_wire_length
  }
  if {[info exists ::design_slew_margin]} {
    lappend options -slew_margin $::design_slew_margin
  }
  return $options
}

# Remove the buffers that repair_timing strings in chains on a path (rebuffer cells driving or driven by another),
# and return how many went. An empty list would make remove_buffers strip every buffer, the clock tree too.
proc remove_rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set chained 0
    foreach iterm [concat [[$input getNet] getITerms] [[$output getNet] getITerms]] {
      if {[$iterm getInst] ne $inst && [string match rebuffer* [[$iterm getInst] getName]] &&
          ([$iterm isOutputSignal] || [$iterm getNet] eq [$output getNet])} {
        set chained 1
      }
    }
    if {$chained} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# Half perimeter of the box around a net's pins and ports
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
