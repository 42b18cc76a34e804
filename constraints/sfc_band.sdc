# Band partition constraints

source /opt/signoff/sdc.tcl

# Mode: func or shift under sign-off; the flow reads mode flow, in which scan_en and test_mode are left free so that
# shift paths get hold repair together with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} else {
  set mode flow
}

# Core clock
set period [expr {$mode eq "shift" ? 40.0 : 7.142}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "func"} {
  # Hold scan off in functional mode, as the system drives it.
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
}

# Drivers and loads. The timing views are written without the driving cell, which write_timing_model would
# otherwise add into every arc.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Boundary budgets: the top gets 60% of the period on every path that crosses the partition's edge
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]

# West sample slot and east gain and configuration inputs
set_input_delay {*}$outside -max $budget [get_ports {smp_valid smp_frame smp_re[*] smp_im[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_valid smp_frame smp_re[*] smp_im[*]}]
set_input_delay {*}$outside -max $budget [get_ports {gain_valid gain_sub[*] gain_val[*] cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {gain_valid gain_sub[*] gain_val[*] cfg_valid cfg_addr[*] cfg_data[*]}]

# East band output, estimator results and status
set_output_delay {*}$outside -max $budget [get_ports {bo_valid bo_re[*] bo_im[*] est_valid est_sub[*] est_beat[*] est_data[*] sts_ready}]
set_output_delay {*}$outside -min 0.0 [get_ports {bo_valid bo_re[*] bo_im[*] est_valid est_sub[*] est_beat[*] est_data[*] sts_ready}]

# Reset, already synchronized to clk by the top, at the same budget: inside, it reaches only the reset stage
# (local_rst_n), whose output resets the partition's logic and opens its clock gates a cycle later
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan chains and test controls
set_input_delay {*}$outside -max $budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
