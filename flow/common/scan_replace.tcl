# Scan flop swap

# Keep the excluded registers as plain flops: scan_replace leaves dont_touch instances alone
set excluded {}
foreach pattern $scan_exclude {
  foreach inst [get_cells -quiet $pattern] {
    lappend excluded $inst
  }
}
if {[llength $excluded]} {
  set_dont_touch $excluded
}
scan_replace
if {[llength $excluded]} {
  unset_dont_touch $excluded
}
puts "Scan: [llength $excluded] registers kept out of the chains"
