# Top sign-off

include = "signoff/retezat_sfc.limits.toml"
design = "designs/retezat_sfc.json"

# Build folder and final stage; -D build=... -D final=4_place judges another build or an earlier database
[vars]
build = "build"
final = "6_final"

[files]
synth = "$build/retezat_sfc/1_synth.v"
odb = "$build/retezat_sfc/$final.odb"
gds = "$build/retezat_sfc/$final.gds"

# The bench once more, built with SCHEDULE_PROBES: tb/schedule_probe.sv binds a probe into each partition memory
# macro, and the workload run holds each frame's port cycles, reads and writes to the specification's access counts.
# The probes reach inside dut, so this bench stays out of gate simulation; it counts for coverage and mutants, not at
# a release. It also runs rst_core from two more seeds, since the design's bench has its twelve runs.
[[extra_bench]]
top = "retezat_sfc_tb"
files = ["model/sfc_model.sv", "tb/schedule_probe.sv", "tb/retezat_sfc_tb.sv"]
defines = ["SCHEDULE_PROBES"]
plusargs = ["+test=rst_core +seed=13", "+test=rst_core +seed=14", "+test=workload +seed=15 +frames=24"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/retezat_sfc.sdc"]

[[mode]]
name = "bandd_off"
sdc = ["constraints/retezat_sfc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/retezat_sfc.sdc"]

# Port budgets the locked limits leave open: the supply switch enable and the test controls at half the period of
# their clock in every mode, the chains at half a shift period in shift and at a tenth of the period in the functional
# modes, where they carry nothing that the board uses, and the sample and register ports in shift at their functional
# budgets
[[timing.port]]
name = ["scan_en", "test_mode", "pwr_d_en"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bandd_off"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# Band partition, placed four times; its timing views are estimates until it is routed
[[macro]]
name = "sfc_band"
lef = "$build/sfc_band/sfc_band.lef"
gds = "$build/sfc_band/$final.gds"
lib = { slow = "$build/sfc_band/sfc_band_slow.lib", typical = "$build/sfc_band/sfc_band_typ.lib", fast = "$build/sfc_band/sfc_band_fast.lib" }

# Memories, the partition's too
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for their scan twins and stitches chains 16 to 19 by location after global placement; the RTL ties scan_out[19:16] low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset asserts at once and is released through a two-stage reset synchronizer in its own domain; rst_n also through one in reg_clk, whose output clears the register port's acknowledge synchronizer"

# Band D supply status
[[crossing]]
scheme = "synchroniser"
from = ["pwr_d_good"]
to = ["u_bandd_sequencer.u_good_sync.stage1"]
reason = "the sequencer samples the board's supply status through a two-stage synchronizer before it starts band D's clock"

[[crossing]]
scheme = "reset"
from = ["pwr_d_good"]
reason = "a supply loss while the loss path is armed clears the sequencer's output registers at once through the loss reset synchronizer. The synchronizer's output also reaches the sequencer's LOST, armed and power-up acceptance flops as data; this reconvergence settles in one or two cycles to the off state with LOST set, however the first edge resolves"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.busy", "u_reg_file.core_ack*"]
reason = "request and acknowledge of the four-phase handshake between reg_clk and clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we*", "u_reg_port.held_addr*", "u_reg_port.held_wdata*", "u_reg_file.u_rdata.q*"]
reason = "the held request and the read data are loaded before the request or acknowledge that announces them and stay stable until the handshake completes"

# Supply taps: VDD at six over the south strip and bands B and C, VDD_D at four over band D, each on a TopMetal2
# strap of its net. The lines are printed by flow/retezat_sfc/power_taps.tcl, and must be printed again whenever the
# floorplan moves the straps.
[power]
sources.VDD = [["TopMetal2", 602.52, 207.56], ["TopMetal2", 1792.20, 207.56], ["TopMetal2", 602.52, 1707.56], ["TopMetal2", 1792.20, 1707.56], ["TopMetal2", 602.52, 2787.56], ["TopMetal2", 1792.20, 2787.56]]
sources.VDD_D = [["TopMetal2", 627.84, 3653.96], ["TopMetal2", 1667.52, 3653.96], ["TopMetal2", 627.84, 4133.96], ["TopMetal2", 1667.52, 4133.96]]
# Power is read over the workload's noise part alone (full-scale noise on all four bands, every subband adapting,
# after the settle frames), whose start and end the run prints as FIGURE lines in ns; bring-up and the impulse in
# bypass before it are left out
from_ns = "noise_from_ns"
to_ns = "noise_to_ns"
