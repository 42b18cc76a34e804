# Tie the enable of band D's bo_valid clamp high (failing case of tests/fourstate/run_bandd.sh)
/u_clamp_east\.g_bit\[56\]\.u_gate /,/);/{
  s/\.B([^)]*)/.B(1'b1)/
}
