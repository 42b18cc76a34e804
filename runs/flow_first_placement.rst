First placement of both levels
==============================

Both levels were built from a clean checkout of commit 474a6e8 (RTL as of a30ba20) with
``make top-place NUM_CORES=8 SETUP_REPAIR=1``, which synthesizes and places the partition, writes its abstract
(LEF, and one Liberty model a corner in a session of its own), then synthesizes and places the top. The whole run
took 20 minutes for the top after the partition. Slacks are at the slow corner with placement parasitics, ideal
clocks, 5% derates and 0.2 ns setup uncertainty, in the flow's own mode. The top is timed against the partition's
timing models, which are estimates until the partition is routed. Hold is not judged here, since no clock tree is
built yet.

==============================  ======================  ======================
figure                          sfc_band (flow-13)      retezat_sfc (flow-14)
==============================  ======================  ======================
synthesized cells               83,115                  22,734
without the mapping buffers     40,905                  21,225
placed cells                    45,999                  26,667
planned placed cells            18,000                  11,000
cell area (um2)                 740,651                 601,969
core (um)                       2,064.00 x 907.20       2,329.44 x 4,003.02
utilization                     52.3%                   89.3% (partitions)
WNS (ns)                        -1.600                  -4.654
TNS (ns)                        -267.8                  -457.8
floorplan check                 0 misses                0 misses
==============================  ======================  ======================

The partition's utilization came out under 54% because the ties, now shared, no longer grow the placed area
as the core estimate assumed; the growth factor is now 1.04 (commit b98802e), which sizes the next core for 54%.
The top is 4,003 um tall for the planned 2,950 um, because each partition is 907 um tall for 650. Both counts
are far over plan and are the RTL's to bring down (flow_taps.rst).

Both floorplans hold their targets in tests/check_floorplan.tcl: memories in R0 with all signal pins on the
south edge, in the order filter states, history, weights, 40 um apart along the north edge; 20 um channels
with placement blockages and no cells; pins on their edges and layers; eight partition chains of 664 or 665
flops and the top's chains 16 to 18 of 2,007 flops and 19 of 83 flops, each enabled by scan_en and none ending on
a synchronizer; the 65 band D output nets reach their clamp gates unbuffered; every supply pin is connected.

The pictures runs/sfc_band_place.png and runs/retezat_sfc_place.png were drawn from these two databases by
``make pictures`` (flow/common/picture.tcl and picture.py): cell outlines, macro obstructions and placement
blockages, without the grid.

Worst paths
-----------

These are the worst ten setup endpoints of each level (report 4_place_worst.rpt). Every one is a register to
register path inside the RTL, so they are for the RTL's authors; the flow's own paths (reset and scan enable
trees, ports) have positive slack, the partition's reset at +0.02 ns.

sfc_band::

  u_transform.update_rotation[2]$_DFF_P_/Q   u_transform.g_z[4].stored_re[5]$_DFF_P_/D           -1.60
  u_transform.update_rotation[2]$_DFF_P_/Q   u_transform.g_z[7].stored_re[5]$_DFF_P_/D           -1.60
  u_transform.update_rotation[2]$_DFF_P_/Q   u_transform.g_z[6].stored_re[5]$_DFF_P_/D           -1.60
  u_transform.update_rotation[2]$_DFF_P_/Q   u_transform.g_z[5].stored_re[5]$_DFF_P_/D           -1.60
  u_canceller.u_estimate.u_pool.b_held[4]    u_canceller.u_estimate.u_pool.g_product[0].g_used.low[23]   -1.07
  u_canceller.u_estimate.u_pool.b_held[4]    u_canceller.u_estimate.u_pool.g_product[0].g_used.low[24]   -1.05
  u_canceller.estimate_select[3]             u_canceller.u_estimate.u_pool.b_held[49]            -0.99
  u_canceller.amount[0]                      u_canceller.u_update.delta_re[29]                   -0.98
  u_canceller.slot_cycle[0]                  u_canceller.u_estimate.sum_im[10]                   -0.98
  u_canceller.u_pool.b_held[8]               u_canceller.u_pool.g_product[0].g_used.high[23]     -0.98

The transform's twiddle rotation feeds its stored products in one cycle, and the canceller's pools select and
multiply in one cycle after their operand registers. In the worst path repair left 41 rebuffer cells of
sg13g2_buf_1 in a row (0.12 ns each). Removing such chains and repairing again without buffering was tried on
this database: WNS went from -1.60 to -1.71 ns and TNS from -268 to -116 ns, because the canceller's select paths
then came out worst, so the flow keeps repair as it is.

retezat_sfc::

  u_estimator.u_limiter.carrier[1]$_DFFE_PN0P_/Q   u_estimator.u_limiter.e2_isolation[11]$_DFF_PN0_/D   -4.65
  u_estimator.u_limiter.carrier[1]                 u_estimator.u_limiter.e2_isolation[12]               -4.61
  u_estimator.u_limiter.carrier[1]                 u_estimator.u_limiter.e2_isolation[10]               -4.47
  u_estimator.u_limiter.carrier[1]                 u_estimator.u_limiter.e2_isolation[9]                -4.31
  u_estimator.u_limiter.carrier[1]                 u_estimator.u_limiter.e2_isolation[8]                -4.16
  u_estimator.u_limiter.carrier[1]                 u_estimator.u_limiter.e2_isolation[7]                -3.96
  u_estimator.u_limiter.carrier[1]                 u_estimator.u_limiter.e2_isolation[6]                -3.86
  u_estimator.u_limiter.carrier[1]                 u_estimator.u_limiter.e2_isolation[5]                -3.57
  u_estimator.u_limiter.carrier[1]                 u_estimator.u_limiter.e2_isolation[4]                -3.32
  u_estimator.u_limiter.carrier[1]                 u_estimator.u_limiter.e2_isolation[3]                -3.23

The limiter's carrier index selects a carrier's sums and subtracts them in one cycle (11.2 ns of logic). The next
group is the register port's held address into the register file's read data, bounded by one core period as a
reg_clk to clk crossing (-3.02 ns at u_reg_file.u_rdata.q[5]): its decode and read multiplexer need a pipeline
stage, or the bound two core periods, which the two-stage request synchronizer would allow.

Sign-off's crossings check, run on this placed top (``signoff run signoff/retezat_sfc.toml --only crossings
-D build=... -D final=4_place``), passed 8 of 9 items. It found that u_estimator.u_integrator.command_half takes
u_reg_port.held_addr with no select, enable or clock gate that follows from the request synchronizer, which the
RTL must qualify (or the crossing must be listed with scheme other and its reason).

Not run or not judged: hold, clock tree, routing and congestion, IR drop, and the partition's timing inside the
top (the models are estimates from a placed partition).
