Placement of both levels at TAPS 3
==================================

Both levels were built from a clean worktree of commit ce61dbd with
``make top-place NUM_CORES=8 SETUP_REPAIR=1`` (run flow-18). Between flow-16 and
this run the RTL was pipelined where the placed paths had shown it: the
canceller's product pools became carry-save with carry-select sums, the
transform's stage 3 update and output selection, the analysis and synthesis
multipliers and the limiter's evaluation gained stages, and TAPS was set to 3.
Slacks are at the slow corner at placement, in the flow's own mode, with ideal
clocks; hold is not judged before the clock tree.

==============================  ===================  ===================  ===================  ===================
figure                          sfc_band flow-16     sfc_band flow-18     retezat_sfc flow-16  retezat_sfc flow-18
==============================  ===================  ===================  ===================  ===================
synthesized cells               84,040               89,442               22,729               22,673
placed cells                    46,791               48,306               26,676               26,541
core (um)                       2,064.00 x 903.42    2,064.00 x 956.34    2,329.44 x 3,987.90  2,329.44 x 4,199.58
utilization                     54.2%                53.5%                89.3% (partitions)   89.4% (partitions)
WNS (ns)                        -1.566               -0.008               -5.310               -2.883
TNS (ns)                        -21.5                -0.008               -382.8               -251.4
==============================  ===================  ===================  ===================  ===================

The partition now meets the placement target of -0.36 ns. The carry-save
pools cost about 5,400 synthesized cells and 1,500 placed cells.

The top's worst paths (report 4_place_worst.rpt) are not in the datapath:

::

  u_bandd_sequencer.clamp_release -> scan_out[8..15]                     -2.88
  u_bandd_sequencer.run -> u_band_d/rst_n                                -2.08
  u_estimator.u_sums.u_log.stage_fraction -> u_log.out_log               -1.95
  u_core_reset_sync.rst_out_n -> column, sender and sequencer resets     -1.06 to -0.02

The first two run from the sequencer's non-scan flops in the south strip to
band D's clamps and holds at the north edge and back to the south-edge scan
ports, about 4 mm each way. They want a relay flop of the sequencer placed at
band D, or, for the scan outputs, the shift-mode budget in place of the
functional one in the flow's mode. The log unit needs one more stage, and the
top's core reset needs a buffer tree built by location, as the partition's
already has. None of these was done in this run.

Not checked: hold, routing and congestion, IR drop.
