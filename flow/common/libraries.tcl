# Timing libraries

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_library_files {slow sg13g2_stdcell_slow_1p08V_125C.lib typ sg13g2_stdcell_typ_1p20V_25C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib}
set memory_library_suffixes {slow slow_1p08V_125C.lib typ typ_1p20V_25C.lib fast fast_1p32V_m55C.lib}

set_thread_count $::env(NUM_CORES)

# Read both corners unless a stage names one: setup is judged at slow, hold at slow and fast
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform_dir/lib/[dict get $cell_library_files $corner]
  foreach name $memories {
    read_liberty -corner $corner $memory_dir/lib/${name}_[dict get $memory_library_suffixes $corner]
  }
  if {[dict exists $block_libraries $corner]} {
    read_liberty -corner $corner [dict get $block_libraries $corner]
  }
}
