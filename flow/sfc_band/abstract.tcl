# Partition views

source flow/sfc_band/settings.tcl
set corners [list $::env(CORNER)]
source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/6_final.odb
source $platform_dir/setRC.tcl

# Read the constraints without port drivers, which write_timing_model would add into every arc, with the tree built
set ::sdc_for_views 1
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# Write the timing model of this corner
set model $build/${design}_$::env(CORNER).lib
write_timing_model -library_name ${design}_$::env(CORNER) $model.tmp
set text [exec cat $model.tmp]
set out [open $model w]
puts $out "/* Written from the routed partition (6_final.odb) with extracted parasitics and the propagated clock tree. */"
puts $out $text
close $out
file delete $model.tmp

# Write the LEF once, from the slow session
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
