# Partition instances

# Drop the parameters from every partition instance, because the partition is a hard macro at this level and the
# netlist readers take no parameters on a cell.
set dump [tee -q -s result.string dump t:sfc_band]
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  setparam -unset $name t:sfc_band
}
