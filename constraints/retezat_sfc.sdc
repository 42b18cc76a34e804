# Top constraints

source /opt/signoff/sdc.tcl

# Mode: func, bandd_off or shift under sign-off; the flow reads mode flow, in which scan_en and test_mode are left
# free so that shift paths get hold repair together with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} else {
  set mode flow
}

# Core clock
set clk_period [expr {$mode eq "shift" ? 40.0 : 7.142}]
create_clock -name clk -period $clk_period [get_ports clk]

# Register port clock
set reg_clk_period [expr {$mode eq "shift" ? 40.0 : 50.0}]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode in {func bandd_off}} {
  # Hold scan off in the functional modes, as the system drives it.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Hold the chains in shift, as the tester drives them.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # In the flow's mode the test controls are free, so that repair sees shift paths too. They change only between
  # shift cycles at 25 MHz, so give their paths the five core cycles of a shift period, not one.
  set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]
  # The register port's flops and scan_out[19] take them across the clk to reg_clk bound below, which would
  # override the multicycle with one core period. Give those paths the same five core periods.
  set_max_delay -ignore_clock_latency [expr {5 * $clk_period}] -from [get_ports {scan_en test_mode}] \
    -to [get_clocks reg_clk]
}

# Band D off
if {$mode eq "bandd_off"} {
  # Hold the sequencer's output registers at their off values: supply switch open, clock stopped, inputs held and
  # reset asserted (run low), clamps closed. Band D is then unclocked and every path out of it ends at a clamp.
  set_case_analysis 0 [get_pins {u_bandd_sequencer.pwr_d_en$*/Q}]
  set_case_analysis 0 [get_pins {u_bandd_sequencer.clock_en$*/Q}]
  set_case_analysis 0 [get_pins {u_bandd_sequencer.run$*/Q}]
  set_case_analysis 0 [get_pins {u_bandd_sequencer.clamp_release$*/Q}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# West sample input
set outside_clk [at_mean_arrival clk]
set sample_inputs [get_ports {in_valid in_*_re[*] in_*_im[*]}]
set_input_delay {*}$outside_clk -max 3.6 $sample_inputs
set_input_delay {*}$outside_clk -min 0.0 $sample_inputs

# East sample output
set sample_outputs [get_ports {out_valid out_*_re[*] out_*_im[*]}]
set_output_delay {*}$outside_clk -max 3.2 $sample_outputs
set_output_delay {*}$outside_clk -min 0.0 $sample_outputs

# Register port
set outside_reg_clk [at_mean_arrival reg_clk]
set port_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set port_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside_reg_clk -max 20.0 $port_inputs
set_input_delay {*}$outside_reg_clk -min 0.0 $port_inputs
set_output_delay {*}$outside_reg_clk -max 20.0 $port_outputs
set_output_delay {*}$outside_reg_clk -min 0.0 $port_outputs

# Band D supply switch enable, from a sequencer register
set_output_delay {*}$outside_clk -max [expr {0.5 * $clk_period}] [get_ports pwr_d_en]
set_output_delay {*}$outside_clk -min 0.0 [get_ports pwr_d_en]

# Scan chains: 0 to 18 shift on clk, 19 on reg_clk. The tester drives and samples them at half a shift period. In
# the functional modes and the flow's mode they carry nothing that the board uses (scan_en and test_mode are low), so
# they get a tenth of the period outside, which keeps every port path timed without holding band D's chain ends to
# half a core period across the die.
set scan_port_share [expr {$mode eq "shift" ? 0.5 : 0.1}]
set clk_chain_inputs {}
set clk_chain_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_chain_inputs "scan_in\[$chain\]"
  lappend clk_chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside_clk -max [expr {$scan_port_share * $clk_period}] [get_ports $clk_chain_inputs]
set_input_delay {*}$outside_clk -min 0.0 [get_ports $clk_chain_inputs]
set_output_delay {*}$outside_clk -max [expr {$scan_port_share * $clk_period}] [get_ports $clk_chain_outputs]
set_output_delay {*}$outside_clk -min 0.0 [get_ports $clk_chain_outputs]
set_input_delay {*}$outside_reg_clk -max [expr {$scan_port_share * $reg_clk_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$outside_reg_clk -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$outside_reg_clk -max [expr {$scan_port_share * $reg_clk_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$outside_reg_clk -min 0.0 [get_ports {scan_out[19]}]

# Test controls, on clk alone. The register port's flops see them across the clk to reg_clk bound below, so that no
# launch on reg_clk is ever compared with a clk edge.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside_clk -max [expr {0.5 * $clk_period}] $test_controls
set_input_delay {*}$outside_clk -min 0.0 $test_controls

# Asynchronous inputs
set async_inputs [get_ports {rst_n reg_rst_n pwr_d_good}]
# The resets and the band D supply status assert asynchronously and are released through reset synchronizers in
# their own domain. Bound the wire to the synchronizers to one core period; hold has no meaning on them.
set_max_delay -ignore_clock_latency $clk_period -from $async_inputs
set_false_path -hold -from $async_inputs

# Register port crossings
# The request and the acknowledge cross through two-stage synchronizers, and the address, write data and read data
# are held stable from before the request until after the acknowledge. The held request is launched on the same
# reg_clk edge as the request, which reaches the register file two clk edges later, so bound reg_clk to clk paths
# to two core periods. The read data waits two reg_clk edges for the acknowledge; bound it to one core period all
# the same, the tighter figure. Hold has no meaning on either.
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
