# Flat timing of one mode at one corner

# Inputs come from the environment, set by flat_timing.sh
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set band_netlist $::env(FLAT_BAND_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set band_spef $::env(FLAT_BAND_SPEF)
set instances $::env(FLAT_INSTANCES)
set out_dir $::env(FLAT_OUT)
set sdc_file $::env(FLAT_SDC)

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc progress {message} {
  puts "flat_timing: $message"
  flush stdout
}

# Run a command and return what it printed
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Count the wire edges out of a driver in the timing graph
proc wire_loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# Libraries of the corner, read by the flow's own list. In sta the thread count is an sta command.
if {$corner ni {slow fast}} {
  fail "unknown corner $corner (slow or fast)"
}
foreach path [list $top_netlist $band_netlist $top_spef $band_spef $sdc_file] {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}
proc set_thread_count {count} {
  sta::set_thread_count $count
}
set ::env(NUM_CORES) [sta::thread_count]
set memories {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist}
set block_libraries {}
set corners [list $corner]
source [file dirname [info script]]/../../flow/common/libraries.tcl
progress "read the cell library and [llength $memories] memories for corner $corner"

# Link the top over the partition's netlist, with no black boxes
read_verilog $band_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes retezat_sfc} message]} {
  fail "link: $message"
}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "sfc_band"} {
    fail "$instance is not an instance of sfc_band in $top_netlist"
  }
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    fail "$instance has no cells after linking"
  }
}
progress "linked retezat_sfc with [llength $instances] partitions, [sta::network_leaf_instance_count] leaf cells"

# Parasitics of the top and of each partition instance
sta::redirect_string_begin
set spef_failed [catch {
  read_spef $top_spef
  foreach instance $instances {
    read_spef -path $instance $band_spef
  }
} message]
set spef_text [sta::redirect_string_end]
set channel [open $out_dir/spef_warnings.rpt w]
puts -nonewline $channel $spef_text
close $channel
if {$spef_failed} {
  fail "read_spef: $message"
}

# Sort the reader's messages. A name that the netlist lacks is allowed only for an antenna diode, which the final
# netlists leave out; its pin capacitance is then missing, a few fF at most.
set diode_misses 0
foreach line [split $spef_text "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[regexp {(instance|net) ANTENNA_\d+(:\S+)? not found} $line]} {
    incr diode_misses
  } else {
    fail "read_spef: $line (see $out_dir/spef_warnings.rpt)"
  }
}
progress "read parasitics: top and [llength $instances] instances, $diode_misses antenna diode names not in the netlist"

# Every driver with a load must be annotated. Unloaded outputs (dangling nets that routing never drew) are counted
# and left out.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set annotation_file $out_dir/annotation.rpt
set channel [open $annotation_file w]
puts $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
  || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation printed no driver counts (see $annotation_file)"
}
set loaded {}
set unloaded 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      fail "report_parasitic_annotation names $name, which is not in the design"
    }
    if {$section eq "none" && [wire_loads $pin] == 0} {
      incr unloaded
    } else {
      lappend loaded $name
    }
  } elseif {[string trim $line] ne ""} {
    fail "report_parasitic_annotation: unexpected line '$line'"
  }
}
if {[llength $loaded] > 0} {
  fail "[llength $loaded] loaded drivers without full parasitics, for example [join [lrange $loaded 0 4] {, }] (see $annotation_file)"
}
progress "every loaded driver annotated ($unannotated unannotated, $unloaded of them unloaded; $partial partial)"

# Constraints of the mode, with propagated clocks. An SDC that sign-off wrote is in its own units, which are set
# for the reading only.
set ::clock_tree_built 1
set sdc_units $::env(FLAT_SDC_UNITS)
if {$sdc_units ne ""} {
  if {[llength $sdc_units] != 3} {
    fail "SDC units '$sdc_units' are not three units of time, capacitance and resistance"
  }
  lassign $sdc_units time_unit cap_unit res_unit
  set_cmd_units -time $time_unit -capacitance $cap_unit -resistance $res_unit
}
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc_file} message]
set sdc_text [sta::redirect_string_end]
set_cmd_units -time ns -capacitance pF -resistance kohm
puts -nonewline $sdc_text
if {$sdc_failed} {
  fail "read_sdc: $message"
}
if {[regexp -line {^.*(not found|Warning).*$} $sdc_text line]} {
  fail "read_sdc: $line"
}
set_propagated_clock [all_clocks]

# The loads on the outputs, as a check of the units read: sign-off's limit on a port's load is 10 fF
set heaviest 0.0
foreach port [all_outputs] {
  set load [sta::port_ext_pin_cap $port max]
  if {$load > $heaviest} {
    set heaviest $load
    set heaviest_port [get_full_name $port]
  }
}
if {$heaviest == 0.0 || $heaviest > 0.1e-12} {
  fail "output load [format %.4g $heaviest] F on [expr {[info exists heaviest_port] ? $heaviest_port : {no port}}]: the SDC's units are not those read"
}
progress "read $sdc_file in mode $mode; heaviest output load [format %.1f [expr {$heaviest * 1e15}]] fF on $heaviest_port"

# Slack and the worst path of each kind
set summary [open $out_dir/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
foreach {kind side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $kind path in mode $mode at $corner"
  }
  set path [lindex $paths 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  puts $summary "${kind}_wns_ns [format %.3f $worst]"
  puts $summary "${kind}_tns_ns [format %.3f $total]"
  puts $summary "${kind}_startpoint $startpoint"
  puts $summary "${kind}_endpoint $endpoint"
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $out_dir/$kind.rpt
  report_checks -path_delay $side -group_path_count 50 -sort_by_slack -format end > $out_dir/${kind}_endpoints.rpt
  progress "$kind WNS [format %.3f $worst] ns, TNS [format %.3f $total] ns, worst $startpoint -> $endpoint"
}

# Paths from register to register inside each partition, which compare with the partition's own sign-off
set clock_pins {}
set data_pins {}
foreach {list_name option} {clock_pins -clock_pins data_pins -data_pins} {
  foreach pin [all_registers -edge_triggered $option] {
    set name [get_full_name $pin]
    dict lappend $list_name [lindex [split $name /] 0] $pin
  }
}
foreach instance $instances {
  if {![dict exists $clock_pins $instance] || ![dict exists $data_pins $instance]} {
    fail "no registers found inside $instance"
  }
  set launch [dict get $clock_pins $instance]
  set capture [dict get $data_pins $instance]
  foreach {kind side} {setup max hold min} {
    set paths [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $summary "${kind}_inside_${instance}_ns $slack"
    if {[llength $paths]} {
      sta::set_report_path_format full_clock_expanded
      sta::redirect_file_begin $out_dir/${kind}_inside_$instance.rpt
      sta::report_path_ends $paths
      sta::redirect_file_end
    }
    progress "$kind inside $instance: $slack ns"
  }
}
close $summary

# Clock latency and skew of the flat tree
report_clock_latency -digits 3 > $out_dir/clock_latency.rpt
report_clock_skew -setup -digits 3 > $out_dir/clock_skew.rpt
report_clock_skew -hold -digits 3 >> $out_dir/clock_skew.rpt
progress "done"
