# Tie sharing

# Share each tie among up to eight nearby loads, the Liberty fanout limit. The floorplan gives every load a tie of
# its own, so that one cell does not pull the placement together; once the loads are placed, the ties of each
# group of nearby loads are merged into one at the group's centre.
set block [ord::get_db_block]
foreach {tie_master tie_pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set loads {}
  set tie_of {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
      continue
    }
    set net [[$inst findITerm $tie_pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
        dict set tie_of $iterm $inst
      }
    }
  }
  set kept 0
  foreach group [split_by_location $loads $control_tree_fanout] {
    set keeper [dict get $tie_of [lindex $group 0]]
    set shared [[$keeper findITerm $tie_pin] getNet]
    set xs 0
    set ys 0
    foreach pin $group {
      lassign [pin_location $pin] x y
      incr xs $x
      incr ys $y
      set tie [dict get $tie_of $pin]
      if {[$tie getName] eq [$keeper getName]} {
        continue
      }
      set old [$pin getNet]
      $pin disconnect
      $pin connect $shared
      if {[llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
    $keeper setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
    incr kept
  }
  puts "Ties: $kept $tie_master cells serve [llength $loads] loads"
}
