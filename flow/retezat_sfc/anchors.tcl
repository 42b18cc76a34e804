# Anchored registers

# Fix a few register groups where the floorplan wants them before global placement, so that their logic and the
# logic they feed are placed around them, and free them again afterwards for legalization. Without this the global
# placer leaves band D's sequencer in the south strip, 4 mm from the clamps and reset it drives, and the column hub at
# the middle of the east column, where it draws the power integrator 2 mm up the column. The core reset synchronizer
# goes to the middle of the south strip, from where its tree reaches both columns without crossing the partitions,
# where no buffer can stand.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [[$block findInst u_band_a] getLocation] band_a_x band_a_y
lassign [[$block findInst $switched_partition] getLocation] band_d_x band_d_y
set band_x1 [expr {$band_a_x + [[[$block findInst u_band_a] getMaster] getWidth]}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set anchor_boxes [dict create \
  sequencer [list [expr {[$core xMin] + 4 * $dbu}] [expr {$band_d_y + 20 * $dbu}] [expr {$band_d_x - 6 * $dbu}]] \
  hub [list [expr {$band_x1 + 6 * $dbu}] [expr {$band_a_y - 240 * $dbu}] [expr {[$core xMax] - 4 * $dbu}]] \
  reset [list [expr {$core_middle - 20 * $dbu}] [expr {$band_a_y - 200 * $dbu}] [expr {$core_middle + 20 * $dbu}]]]

# Put each group's registers in rows from the box's lower left corner
set anchored {}
foreach {group patterns} $anchor_groups {
  lassign [dict get $anchor_boxes $group] x0 y x1
  set x $x0
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        if {$x + [[$inst getMaster] getWidth] > $x1} {
          set x $x0
          set y [expr {$y + round(3.78 * $dbu)}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend anchored $inst
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        incr count
        break
      }
    }
  }
  puts "Anchors: $count registers of $group placed"
}
