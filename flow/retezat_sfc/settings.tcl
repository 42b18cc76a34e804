# Top settings

set design retezat_sfc

# Partitions, south to north, with band D on its own supply
set partition sfc_band
set partition_instances {u_band_a u_band_b u_band_c u_band_d}
set partition_orientation R0
set switched_partition u_band_d
set partition_dir [file dirname $::env(BUILD_DIR)]/sfc_band
set block_libraries [list slow $partition_dir/sfc_band_slow.lib typ $partition_dir/sfc_band_typ.lib fast $partition_dir/sfc_band_fast.lib]

# Memory under band A, pins facing south
set memories {RM_IHPSG13_1P_64x64_c2_bm_bist}
set memory_orientation R0
set memory_pin_side south
set memory_gap 20.0
set memory_halo 8.0

# Core: columns, channels and the south strip around the partition stack
set west_column 100.0
# The east column is 200 um. At 150 um the global route overflows there at band A's height, where the estimator's
# logic spills up beside the column's buses (runs/retezat_sfc_congestion.png).
set east_column 200.0
# The south strip is 400 um tall. At 250 um the estimator (about 460,000 um2 of cells) spills up the east column
# and its paths run 2 to 3 mm.
set south_strip 400.0
set channel 20.0
set core_margin 7.56

# Pins: each sample lane enters and leaves at its band's height
set pin_layers {Metal3 Metal5}
set west_pins {clk rst_n in_valid}
set east_pins {out_valid}
set lane_inputs {u_band_a {in_a_re* in_a_im*} u_band_b {in_b_re* in_b_im*} u_band_c {in_c_re* in_c_im*} u_band_d {in_d_re* in_d_im*}}
set lane_outputs {u_band_a {out_a_re* out_a_im*} u_band_b {out_b_re* out_b_im*} u_band_c {out_c_re* out_c_im*} u_band_d {out_d_re* out_d_im*}}
set north_pins {}
set south_pins {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* pwr_d_good pwr_d_en scan_en test_mode scan_in* scan_out*}
# Stretches of the south edge, as fractions of the core's width, for the ports of the top's own chains, each below
# the placed flops of its chain
set scan_pin_spans {16 {0.05 0.45} 17 {0.58 0.82} 18 {0.88 0.98} 19 {0.49 0.56}}

# Registers fixed before global placement: band D's sequencer and the register that samples its status in the west
# column at band D's south-west corner, next to the band D reset, clock gate, holds and clamps that it drives, the
# column hub at the foot of the east column, next to the estimator, and the core reset synchronizer in the middle of
# the south strip
set anchor_groups {sequencer {u_bandd_sequencer.* bandd_sequencer_rst_n* u_reg_file.bandd_status*} hub {u_column_hub.*}
  reset {u_core_reset_sync.*}}

# Routing
set min_routing_layer Metal2
set clock_min_routing_layer Metal4
# Keep signals below TopMetal2, which holds the 16 um supply straps. The router's rules lack the deck's TM2.bR
# (5.0 um beside a line wider than 5.0 um over a parallel run of more than 50 um), so a signal wire on TopMetal2 can
# run too close to a strap. No signal of the top crosses a partition, where only TopMetal2 would be free.
set max_routing_layer TopMetal1

# Power grid
set rail_width 0.44
# TopMetal1 straps of 6 um every 37.8 um over the columns and the south strip, joined to the rails by via stacks two
# cuts wide, and TopMetal2 straps of 16 um bring the static VDD drop at the six taps to an estimated 0.68%
# (flow/retezat_sfc/grid_estimate.tcl). Via stacks as wide as the 6 um straps would take so many Metal2 to Metal5
# tracks in the columns that the global route overflows.
set strap_width 6.0
set strap_pitch 37.8
set rail_via_columns 2
set strap_offset 13.6
set top_strap_width 16.0
set top_strap_pitch 60.0
set top_strap_offset 20.0
# Leave 14 um between the two nets of a pitch, so the straps lie evenly every 30 um. This keeps the kit's TM2.bR,
# which asks 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of more than 50 um.
set top_strap_spacing 14.0
set memory_strap_width 2.0
set memory_strap_pitch 10.0
set memory_strap_offset 2.0

# Scan: the top's own chains and the clock each shifts on; chains 0 to 15 run through the partitions in the RTL.
# The flops of a clock are cut into strips of equal count, one a chain, in the order of the chains' ports.
set scan_chains {16 clk 17 clk 18 clk 19 reg_clk}
set scan_enable scan_en
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}
# Keep the synchronizers, the band D sequencer, which holds its state in test mode, and every register that drives an
# asynchronous reset out of the chains. A reset register in a chain would reset its own and other chains' flops in
# the middle of a shift; left out, it holds its released value while rst_n and reg_rst_n are high.
set scan_exclude {*_sync.stage* u_bandd_sequencer.* *reset_sync.* u_input.partition_rst_n* bandd_sequencer_rst_n*}
# End each chain on a flop with a reset, since a chain that ends on a datapath or held write data register leaves
# scan_out unknown after reset
set scan_end_on_reset 1
# Hold each scan_out low in mission mode with an AND gate on scan_en, since a reset flop at a chain's end can still
# load unreset datapath values and leave scan_out unknown for many cycles after reset
set scan_out_gate sg13g2_and2_1

# Reset and scan enable trees
set control_tree_buffer sg13g2_buf_8
set control_tree_fanout 8
set control_tree_min_loads 64

# Placement. Wires are capped at 500 um (about 45 ps of wire delay at the placement estimate of 2.07 ohm and
# 0.17 fF a micron), because the core reset and band D controls span the 4 mm column.
set max_wire_length 500
set place_density 0.60
# Repair setup at placement to 1.0 ns of margin. Global routing reads the estimator's paths in the east column up to
# 1.5 ns worse than placement does, where a gate of the smallest size drives a wire that the route makes longer.
# A smaller margin leaves negative setup slack at global route.
set setup_margin 1.0
# Repair slew at placement and at the clock tree to half the Liberty limit of 2.51 ns. Paths with more than the
# setup margin otherwise keep one-size gates on long wires, whose slew passes the limit and whose paths fail setup
# once global routing lengthens the wires.
set design_slew_margin 50
set setup_repair 1
set setup_repair_passes 500
# Remove the rebuffer chains after setup repair at placement and at the clock tree, and repair once more by sizing
# after the hold repair at the clock tree. The partition is built without these steps. Chains kept at the clock tree
# put long runs of sg13g2_buf_1 on the routed top's worst paths. The chains also carry wire (5 mm on the band D
# sequencer's paths to the configuration sender), so the clock tree stage gives long wires repeaters again
# (repair_design) before it repairs by sizing.
set rebuffer_cleanup {place cts}
set resize_after_hold 1

# Clock tree: built by flow/retezat_sfc/clock_tree.tcl. Sinks are grouped in eights (the Liberty fanout limit) with a
# sg13g2_buf_16 at each group's centre. Trunks, spines and longer tree wires carry a sg13g2_buf_16 every 600 um, where
# a chain of them is fastest per millimetre at the placement estimate (0.42 ns/mm, against 0.56 at 250 um). Tiles
# of cts_tile_length along each side get trees of their own, fed by a tree that halves the side. Early branches are
# then padded with the pad cells, whose slow-corner delays in a chain are given beside them. A chain's last cell,
# which drives a tree buffer, adds about cts_pad_least more. A single register is padded only when it is early by
# more than cts_pad_register as well.
set cts_cluster_size 8
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_16}
set cts_repeater_distance 600.0
set cts_tile_length 300.0
set cts_pad_cells {sg13g2_dlygate4sd3_1 0.59 sg13g2_buf_2 0.10}
set cts_pad_least 0.04
set cts_pad_register 0.15
# A clock gate cell (sg13g2_slgcp_1) drives at most cts_gate_fanout registers itself, all within cts_gate_reach um,
# and a tree buffer otherwise. The gate cell comes in one size, so with eight registers or a reach of 150 um their
# clock pins see more slew than sign-off allows.
set cts_gate_fanout 3
set cts_gate_reach 40.0
set cts_setup_margin 0.0
set hold_margin 0.03

# Global routing up to TopMetal1, so the columns and the south strip carry every wire. Less capacity is taken off
# here than in the partition (0.65 on Metal2, 0.5 on Metal3), whose adjustments leave the top badly overflowed.
set layer_adjustments {Metal2 0.3 Metal3 0.25 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
# Allow the few overflowing edges that the global route leaves on Metal2 and Metal4 in the east column at band A's
# height. They go to the detailed router, which must end with no marker.
set route_allowed_overflow 20
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 30
# Repair antennas after detailed routing only. At global route the repair's incremental reroutes cannot leave the
# allowed congestion and stop on GRT-0232.
set grt_antenna_repair 0
# Repair slew and timing on the global route's parasitics, since the slew margin alone leaves scan_en repeater
# inputs over the 2.51 ns limit and setup slightly negative at global route. A route with congested edges goes on
# unrepaired, because an incremental reroute cannot clear congestion that the first route allowed.
set route_repair 1

# Fill before detailed routing, without decap cells, which break M1.b in this kit
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO after routing, timed on sign-off's extraction of the routed top, with the partition's margins. The 64x64
# memory's halo keeps the rows 8 um from it, so no row is shortened.
set eco_max_slew 2.13
set eco_slew_buffer sg13g2_buf_4
set eco_hold_margin 0.05
set eco_setup_margin 0.1
set eco_memory_clearance 1.0
# The ECO also buffers pins over their capacitance limit and repairs setup, since the routed top can keep gates
# made in one size (nand4_1) on long wires into the log unit, and the 64x64 memory drives more than its 64 fF limit.
set eco_capacitance_buffer sg13g2_buf_4
# Buffer the 64x64 memory's outputs from 57.6 fF, 90% of their 64 fF limit, since the reroute after a round
# lengthens the wires beside the nets that it changes.
set eco_memory_max_capacitance 0.0576
set eco_setup_repair 1
set eco_setup_target 0.05
# Before the repair by sizing, nets on failing paths whose driver is no buffer or inverter and whose slew is over
# eco_setup_slew get a buffer at the driver. A threshold of 0.4 ns also takes the one-size cells (o21ai_1, a22oi_1)
# just under 0.5 ns of slew, which sizing cannot repair.
set eco_setup_slew 0.4
