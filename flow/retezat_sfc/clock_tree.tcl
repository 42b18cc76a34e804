# Top clock tree

# Build each clock net's tree bottom up: its sinks are split by location into groups of at most eight, a buffer goes
# to each group's centre, and so on level by level up to the source. The tree builder's H-tree over the whole die put
# its branch points far from the sinks, which lie only in the columns and the south strip, and after repair left the
# top 6.4 ns short (run flow-29). This tree's skew is larger before repair (5.8 ns against 3.3), but its short leaves
# let repair bring the functional paths to -1.18 ns (run flow-31).
set block [ord::get_db_block]

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc build_clock_tree {block net master prefix} {
  set loads [clock_sinks $net]
  if {[llength $loads] <= $::cts_cluster_size} {
    return 0
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set level 0
  set count 0
  while {[llength $loads] > $::cts_cluster_size} {
    set inputs {}
    foreach group [split_by_location $loads $::cts_cluster_size] {
      set xs 0
      set ys 0
      foreach pin $group {
        lassign [pin_location $pin] x y
        incr xs $x
        incr ys $y
      }
      set name ${prefix}_${level}_[llength $inputs]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm X] connect $output
      foreach pin $group {
        $pin connect $output
      }
      lappend inputs [$buffer findITerm A]
      incr count
    }
    set loads $inputs
    incr level
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  $net setSigType CLOCK
  puts "Clock tree: [$net getName], $level levels, $count buffers"
  return $count
}

# Find the nets that carry each clock to its sinks: from the port through its buffers, and every clock gate's output
set trunk_master [[ord::get_db] findMaster $cts_root_buffer]
set leaf_master [[ord::get_db] findMaster [lindex $cts_buffers 0]]
set roots {}
foreach port {clk reg_clk} {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [llength [$net getITerms]] == 1 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  lappend roots $net
}
set gated {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated $net
    }
  }
}

# Build the trees, gated branches first, so that their clock gates count as one sink each upstream
set index 0
foreach net $gated {
  build_clock_tree $block $net $leaf_master clkgate_$index
  incr index
}
set index 0
foreach net $roots {
  build_clock_tree $block $net $trunk_master clkroot_$index
  incr index
}

# Buffer the long wires, then legalize
estimate_parasitics -placement
repair_clock_nets -max_wire_length $cts_buffer_distance
global_connect
