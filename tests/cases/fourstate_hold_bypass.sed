# Tie the release of band D's smp_valid hold high (failing case of tests/fourstate/run_bandd.sh)
/u_input\.u_hold_west\.g_bit\[39\]\.u_gate /,/);/{
  s/\.B([^)]*)/.B(1'b1)/
}
