# Partition settings

set design sfc_band
set block_libraries {}

# Memories, west to east along the north edge
set memories {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set memory_orientation R0
set memory_pin_side south
set memory_gap 40.0
set memory_halo 8.0

# Core: the width follows the memory row, the height the placed area at the target utilization
set utilization 0.54
# Placed over floorplan cell area, with shared ties and setup repair (740,651 over 711,276 um2)
set placement_growth 1.04
set core_margin 7.56

# Pins
set pin_layers {Metal3 Metal5}
set west_pins {clk rst_n scan_en test_mode scan_in* scan_out* smp_valid smp_frame smp_re* smp_im*}
set east_pins {bo_valid bo_re* bo_im* est_valid est_sub* est_beat* est_data* gain_valid gain_sub* gain_val* cfg_valid cfg_addr* cfg_data* sts_ready}
set north_pins {}
set south_pins {}

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set supply_pin_layer TopMetal1

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set memory_strap_width 2.0
set memory_strap_pitch 10.0
set memory_strap_offset 2.0

# Scan: chain number and the clock it shifts on; the flops of a clock are cut into strips of equal count, one a
# chain, in the order of the chains' ports along the west edge
set scan_chains {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk}
set scan_enable scan_en
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}
# The partition's reset stage stays a plain flop: shifting it would reset the partition
set scan_exclude {local_rst_n*}

# Reset and scan enable trees
set control_tree_buffer sg13g2_buf_8
set control_tree_fanout 8
set control_tree_min_loads 64

# Placement
set place_density 0.62
set setup_margin 0.0
set setup_repair 1
set setup_repair_passes 500

# Clock tree: leaves of at most eight sinks, the Liberty fanout limit, which binds clock nets too
set cts_cluster_size 8
set cts_cluster_diameter 100.0
set cts_buffer_distance 100.0
# Build the tree of sg13g2_buf_8 below a sg13g2_buf_16 root. Left to itself the builder takes sg13g2_buf_16
# throughout (1,688 of them, 77,000 um2), for 0.07 ns more skew than with sg13g2_buf_8.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_8}
set cts_setup_margin 0.0
set hold_margin 0.03

# Global routing: capacity taken off each layer, most on Metal2 and Metal3 to keep detailed routing short
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 30
set route_repair 0

# Fill before detailed routing, without decap cells, which break M1.b in this kit
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO after routing, timed on sign-off's extraction of the routed partition. Nets are buffered down to 85% of the
# slow Liberty's slew limit of 2.507 ns, since their rerouted wires are only estimated, and hold is repaired to
# 0.05 ns. Hold buffers must leave 0.1 ns of setup slack. Rows beside a memory end eco_memory_clearance um short.
set eco_max_slew 2.13
set eco_slew_buffer sg13g2_buf_4
set eco_hold_margin 0.05
set eco_setup_margin 0.1
set eco_memory_clearance 1.0
# The ECO also buffers pins over their capacitance limit next to the pin, since the memories' outputs drive more
# than their 64 fF limit at sign-off's slow corner
set eco_capacitance_buffer sg13g2_buf_4
# The ECO repairs setup as at the top: nets on failing paths whose driver is no buffer or inverter and whose slew is
# over eco_setup_slew get eco_slew_buffer at the driver, then cells are sized to eco_setup_target. Sign-off's
# extraction can read the routed partition short of setup where the placement and route stages meet it.
set eco_setup_repair 1
set eco_setup_target 0.05
set eco_setup_slew 0.4
