# Drop pwr_d_en from the band D sequencer's reset (failing case of tests/fourstate/run_rtl.sh)
/if (!output_rst_n) begin/,/end else/{
  /pwr_d_en <= 1'b0;/d
}
