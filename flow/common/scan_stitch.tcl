# Scan chain stitching

# The port or clock gate that drives a clock pin, through buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# The net on an output pin, made if the pin is open
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Whether a flop's reset pin is driven by a reset net rather than a tie
proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enable_net [[$block findBTerm $scan_enable] getNet]

# Collect the scan flops of each clock domain
set by_clock {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  dict lappend by_clock $root $inst
}
dict for {root insts} $by_clock {
  puts "Scan: [llength $insts] flops on $root"
}

# Order each domain's flops in a serpentine over bands of rows and cut it into its chains
set band_height [expr {round($scan_band_height * $dbu)}]
set chains_by_clock {}
dict for {chain root} $scan_chains {
  dict lappend chains_by_clock $root $chain
}
dict for {root chains} $chains_by_clock {
  if {![dict exists $by_clock $root]} {
    error "no scan flops on clock $root"
  }
  set keyed {}
  foreach inst [dict get $by_clock $root] {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  set count [llength $ordered]
  set chain_count [llength $chains]
  set start 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set end [expr {($count * ($index + 1)) / $chain_count}]
    set members [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    # End the chain on a flop with a reset, so that scan_out is known after reset and not only once data has
    # passed. The last such flop in the order moves to the end.
    if {[info exists scan_end_on_reset] && $scan_end_on_reset} {
      for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
        if {[has_reset [lindex $members $last]]} {
          break
        }
      }
      if {$last < 0} {
        error "chain $chain holds no flop with a reset to end on"
      }
      set flop [lindex $members $last]
      set members [linsert [lreplace $members $last $last] end $flop]
    }

    # Link scan_in, the flops and scan_out
    set in_port [$block findBTerm [format $scan_in_pattern $chain]]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
      $in_port connect $previous
    }
    foreach inst $members {
      [$inst findITerm SCE] connect $enable_net
      [$inst findITerm SCD] connect $previous
      set previous [output_net $block [$inst findITerm Q]]
    }
    set out_port [$block findBTerm [format $scan_out_pattern $chain]]
    set old [$out_port getNet]
    $out_port disconnect

    # Gate scan_out with the scan enable, so that it stays low in mission mode. The last flop can load datapath
    # values that no reset defines, which would leave the port unknown after reset.
    if {[info exists scan_out_gate]} {
      set last [lindex $members end]
      set gate [odb::dbInst_create $block [[$block getDataBase] findMaster $scan_out_gate] "scan_out_gate_$chain"]
      $gate setLocation {*}[$last getLocation]
      $gate setPlacementStatus PLACED
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect $enable_net
      set previous [odb::dbNet_create $block "scan_out_gated_$chain"]
      [$gate findITerm X] connect $previous
    }
    $out_port connect $previous
    puts "Scan: chain $chain has [llength $members] flops, ending on [[lindex $members end] getName]"

    # Remove the tie that held scan_out low, once it drives nothing
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
  }
}

# Check that every scan flop is on a chain
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    error "scan flop [$inst getName] is on no chain"
  }
}
