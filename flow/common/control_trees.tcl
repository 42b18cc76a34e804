# Reset and scan enable trees

# Build a buffer tree like a clock tree for every net that drives many reset or scan enable pins. Repair would give
# such a net a chain of small buffers, eight levels deep on the partition's reset, so the flow splits the loads by
# location instead: groups of at most eight, one strong buffer at the centre of each, level by level up to the
# driver.
set block [ord::get_db_block]
set tree_buffer [[ord::get_db] findMaster $control_tree_buffer]

set built 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set loads {}
  set control 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads $iterm
    if {[[$iterm getMTerm] getName] in {RESET_B SCE}} {
      incr control
    }
  }
  if {$control < $control_tree_min_loads} {
    continue
  }

  # Disconnect the loads, then rebuild level by level until the driver sees at most the fanout limit
  foreach iterm $loads {
    $iterm disconnect
  }
  set level 0
  while {[llength $loads] > $control_tree_fanout} {
    set inputs {}
    foreach group [split_by_location $loads $control_tree_fanout] {
      set xs 0
      set ys 0
      foreach pin $group {
        lassign [pin_location $pin] x y
        incr xs $x
        incr ys $y
      }
      set suffix "${built}_${level}_[llength $inputs]"
      set buffer [odb::dbInst_create $block $tree_buffer control_buffer_$suffix]
      $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block control_net_$suffix]
      [$buffer findITerm X] connect $output
      foreach pin $group {
        $pin connect $output
      }
      lappend inputs [$buffer findITerm A]
    }
    set loads $inputs
    incr level
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  puts "Control tree: [$net getName], $control reset or scan enable pins, $level levels of $control_tree_buffer"
  incr built
}
