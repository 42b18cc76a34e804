# Band D sequencer

# Move the sequencer's flops and the logic that only feeds them into the west column beside band D's south-west
# corner; legalization then settles them there. The global placer's regions take no cells on this floorplan
# (GPL-0304 with a 100 x 300 um region), so the move is done on the placed cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_d [$block findInst $switched_partition]
set band_d_x [lindex [$band_d getLocation] 0]
set band_d_y [lindex [$band_d getLocation] 1]

# Collect the flops by name
set moved [dict create]
foreach inst [$block getInsts] {
  foreach pattern $sequencer_instances {
    if {[string match $pattern [$inst getName]]} {
      dict set moved [$inst getName] $inst
      break
    }
  }
}
set flops [dict size $moved]

# Add each gate whose every load is already moved, until none is left
set grown 1
while {$grown} {
  set grown 0
  foreach name [dict keys $moved] {
    foreach iterm [[dict get $moved $name] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set gate [$driver getInst]
        if {[dict exists $moved [$gate getName]] || [[$gate getMaster] isBlock] || [$gate isFixed]
            || [[$gate getMaster] isSequential]} {
          continue
        }
        set only_moved 1
        foreach out [$gate getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
            continue
          }
          if {[llength [[$out getNet] getBTerms]]} {
            set only_moved 0
          }
          foreach load [[$out getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $moved [[$load getInst] getName]]} {
              set only_moved 0
            }
          }
        }
        if {$only_moved} {
          dict set moved [$gate getName] $gate
          set grown 1
        }
      }
    }
  }
}

# Spread them over the region, row by row
set x0 [expr {[$core xMin] + round(4 * $dbu)}]
set x1 [expr {$band_d_x - round(6 * $dbu)}]
set y [expr {$band_d_y + round(20 * $dbu)}]
set x $x0
foreach name [lsort [dict keys $moved]] {
  set inst [dict get $moved $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth] + round(2 * $dbu)}]
  if {$x > $x1} {
    set x $x0
    set y [expr {$y + round(7.56 * $dbu)}]
  }
}
puts "Relocate: $flops sequencer flops and [expr {[dict size $moved] - $flops}] gates moved beside band D"
