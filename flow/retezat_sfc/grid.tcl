# Top power grid: supply connections, grid, band D's ground bridges and VDD_D pins, on the open database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supply pins: band D's VDD is the switched VDD_D, every other VDD the always-on supply
add_global_connection -net VDD -inst_pattern "^(?!$switched_partition\$).*" -pin_pattern {^VDD$} -power
add_global_connection -net VDD_D -inst_pattern "^$switched_partition\$" -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_D

# Rails on Metal1, TopMetal1 straps over the columns and the south strip, TopMetal2 straps over everything
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset \
  -spacing $top_strap_spacing -extend_to_boundary -nets {VDD VSS}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} {*}[expr {[info exists rail_via_columns] ? [list -max_columns $rail_via_columns] : {}}]
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# VDD_D and VSS on TopMetal2 over band D, joined to its TopMetal1 supply pins
define_pdn_grid -name switched_partition -macro -instances "^$switched_partition\$" -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid switched_partition -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset -spacing $top_strap_spacing -nets {VDD_D VSS}
add_pdn_connect -grid switched_partition -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from TopMetal2
set always_on {}
foreach name $partition_instances {
  if {$name ne $switched_partition} {
    lappend always_on "^$name\$"
  }
}
define_pdn_grid -name partitions -macro -instances $always_on -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Cross the memory's Metal4 supply pins with Metal5 straps and join them to TopMetal1
define_pdn_grid -name memories -macro -cells $memories -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid memories -layer Metal5 -width $memory_strap_width -pitch $memory_strap_pitch \
  -offset $memory_strap_offset
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# Take out the core grid's TopMetal1 pieces and their vias that pdngen leaves inside a channel between two stacked
# partitions, where a TopMetal2 strap crosses the channel. Nothing below them is supplied there (the channel has no
# rows), and their 6 um landings would stand 1.3 um from the ground bridges below, under the 1.64 um of TM1.b. The
# TopMetal2 strap keeps its joins in the columns.
set stacked {}
foreach name $partition_instances {
  lappend stacked [[$block findInst $name] getBBox]
}
set stacked [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $stacked]
set removed 0
foreach lower [lrange $stacked 0 end-1] upper [lrange $stacked 1 end] {
  set x0 [expr {max([$lower xMin], [$upper xMin])}]
  set x1 [expr {min([$lower xMax], [$upper xMax])}]
  set y0 [$lower yMax]
  set y1 [$upper yMin]
  foreach net {VDD VSS} {
    # The TopMetal1 pieces wholly inside the channel, then the vias that stand on them
    set pieces {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        foreach piece $pieces {
          lassign $piece px0 py0 px1 py1
          if {[$box xMin] >= $px0 && [$box xMax] <= $px1 && [$box yMin] >= $py0 && [$box yMax] <= $py1} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
}
puts "Grid: $removed TopMetal1 pieces and their vias taken out of the channels between partitions"

# Join band D's ground to band C's across the channel: bridge each VSS pin strap that meets the partition's south
# edge on TopMetal1, overlapping both partitions' pins by a micron, since pdngen keeps the two grids apart
set below [$block findInst [lindex $partition_instances end-1]]
set above [$block findInst $switched_partition]
set ground [$block findNet VSS]
set bridges [odb::dbSWire_create $ground ROUTED]
set overlap [expr {1 * $dbu}]
set count 0
foreach mpin [[[$above getMaster] findMTerm VSS] getMPins] {
  foreach geometry [$mpin getGeometry] {
    if {[[$geometry getTechLayer] getName] ne "TopMetal1" || [$geometry yMin] != 0} {
      continue
    }
    set x0 [expr {[[$above getBBox] xMin] + [$geometry xMin]}]
    set x1 [expr {[[$above getBBox] xMin] + [$geometry xMax]}]
    odb::dbSBox_create $bridges [$geometry getTechLayer] $x0 [expr {[[$below getBBox] yMax] - $overlap}] \
      $x1 [expr {[[$above getBBox] yMin] + $overlap}] STRIPE
    incr count
  }
}
puts "Grid: $count ground bridges between band C and band D"

# Make band D's TopMetal2 straps the pins of VDD_D, which the core grid's pins leave out
set switched_net [$block findNet VDD_D]
set terminal [odb::dbBTerm_create $switched_net VDD_D]
$terminal setIoType INOUT
$terminal setSigType POWER
foreach wire [$switched_net getSWires] {
  foreach box [$wire getWires] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
      set pin [odb::dbBPin_create $terminal]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
    }
  }
}
