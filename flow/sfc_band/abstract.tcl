# Partition views

source flow/sfc_band/settings.tcl
set corners [list $::env(CORNER)]
source flow/common/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/4_place.odb
source $platform_dir/setRC.tcl

# Read the constraints without port drivers, which write_timing_model would add into every arc
set ::sdc_for_views 1
read_sdc constraints/$design.sdc
estimate_parasitics -placement

# Write the timing model of this corner, marked as an estimate until the partition is routed
set model $build/${design}_$::env(CORNER).lib
write_timing_model -library_name ${design}_$::env(CORNER) $model.tmp
set text [exec cat $model.tmp]
set out [open $model w]
puts $out "/* Estimate: written from the placed partition with placement parasitics and ideal clocks, before routing. */"
puts $out $text
close $out
file delete $model.tmp

# Write the LEF once, from the slow session
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
