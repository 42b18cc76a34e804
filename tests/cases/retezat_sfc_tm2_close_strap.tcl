# A TopMetal2 strap 4.0 um above another

# The floorplan check must fail on this edit: a VSS strap 16 um wide, 4.0 um above the first VDD strap and over
# its whole length, which breaks TM2.bR.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set first ""
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $layer} {
      if {$first eq "" || [$box yMin] < [lindex $first 1]} {
        set first [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
lassign $first x0 y0 x1 y1
set strap [odb::dbSWire_create [$block findNet VSS] ROUTED]
set y [expr {$y1 + round(4.0 * $dbu)}]
odb::dbSBox_create $strap $layer $x0 $y $x1 [expr {$y + ($y1 - $y0)}] STRIPE
