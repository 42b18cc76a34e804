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
