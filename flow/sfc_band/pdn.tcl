# Partition power grid

source flow/sfc_band/settings.tcl
source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/2_floorplan.odb
source $platform_dir/setRC.tcl

# Connect the cells' and memories' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1 and straps on TopMetal1, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# Cross the memories' Metal4 supply pins with Metal5 straps and join them to TopMetal1
define_pdn_grid -name memories -macro -cells $memories -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid memories -layer Metal5 -width $memory_strap_width -pitch $memory_strap_pitch \
  -offset $memory_strap_offset
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers [list Metal5 $supply_pin_layer]

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/3_pdn.odb
