# Supply taps

# Print the taps of VDD and VDD_D as power.sources lines for signoff/retezat_sfc.toml. VDD enters at six taps, two
# columns by three rows over the south strip and bands B and C; VDD_D at four, two by two over band D. Each tap is
# moved onto the nearest TopMetal2 strap of its net.
source flow/retezat_sfc/settings.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_d [[$block findInst $switched_partition] getBBox]

# Centres of the TopMetal2 straps of a net, with their spans
proc straps {net} {
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      lappend found [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
    }
  }
  return $found
}

# The point on the net's nearest strap that crosses x
proc tap {net x y} {
  set best ""
  foreach strap [straps $net] {
    lassign $strap centre x0 x1
    if {$x < $x0 || $x > $x1} {
      continue
    }
    if {$best eq "" || abs($centre - $y) < abs($best - $y)} {
      set best $centre
    }
  }
  if {$best eq ""} {
    error "no TopMetal2 strap of [$net getName] crosses x = $x"
  }
  return [format {["TopMetal2", %.2f, %.2f]} [expr {$x / double($::dbu)}] [expr {$best / double($::dbu)}]]
}

set width [$core dx]
set always_on_top [[[$block findInst [lindex $partition_instances end-1]] getBBox] yMax]
set always_on_height [expr {$always_on_top - [$core yMin]}]
# One row of VDD taps over the middle of the south strip, which draws most of the top's current, and two over bands
# B and C. With all three rows over bands A to C, the strip's south-east corner has the worst drop.
set points {}
foreach y [list [expr {[$core yMin] + round($south_strip * $dbu / 2)}] [expr {[$core yMin] + $always_on_height / 2}] \
    [expr {[$core yMin] + 5 * $always_on_height / 6}]] {
  foreach column {1 3} {
    lappend points [tap [$block findNet VDD] [expr {[$core xMin] + $column * $width / 4}] $y]
  }
}
puts "sources.VDD = \[[join $points {, }]\]"
set points {}
foreach row {1 3} {
  foreach column {1 3} {
    lappend points [tap [$block findNet VDD_D] [expr {[$band_d xMin] + $column * [$band_d getDX] / 4}] \
      [expr {[$band_d yMin] + $row * [$band_d getDY] / 4}]]
  }
}
puts "sources.VDD_D = \[[join $points {, }]\]"
