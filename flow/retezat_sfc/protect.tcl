# Band D output nets

# Keep every net from a band D output pin to its clamp gate free of buffers, so that only the clamp stands between
# the switched supply and the always-on logic
set protected 0
foreach iterm [[[ord::get_db_block] findInst $switched_partition] getITerms] {
  set net [$iterm getNet]
  if {[$iterm isOutputSignal] && $net ne "NULL"} {
    set_dont_touch [get_nets [$net getName]]
    incr protected
  }
}
puts "Protect: $protected band D output nets kept unbuffered"

# Clock nets on Metal4 and above, and their estimate at Metal4's resistance and capacitance. The east trunk crosses
# the partitions as one wire of about 2.2 mm in a channel without rows. Left free, the global router puts it on
# Metal2 and Metal3 (about 1.0 ns) or on Metal4 and Metal5 (about 0.4 ns) from one route to the next, and setRC.tcl's
# clock wire gives it 1.2 ns at placement, so a tree balanced at placement would leave the east branches early at
# global route.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_min_routing_layer
