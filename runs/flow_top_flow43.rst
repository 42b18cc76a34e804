Top implementation with the limiter's rise rule (flow-43)
=========================================================

Flow-43 implements the top again from synthesis, on the partition of flow-37. The RTL changed since flow-42 in
two top modules: the limiter's gain rise rule (``gain_limiter``, review rows R11 and S3) and the log unit's
first stage, now a six-level prefix (``runs/log_unit_prefix.rst``). The flow changed in four places:

* Each of the top's scan_out ports is driven through an sg13g2_and2_1 with scan_en, so that it stays low in
  mission mode (the four-state run on flow-42 saw scan_out[17] unknown for 630 cycles after reset).
* In the flow's own mode, paths from scan_en and test_mode into reg_clk get five core periods, as those into clk
  already had. The clk to reg_clk bound had overridden the multicycle, and the new gate's path to scan_out[19] and
  the register port's scan enables read -8.2 and -3.6 ns at the clock tree, ahead of every functional path.
* The ECO also buffers pins over their capacitance limit next to the pin, and repairs setup by sizing and
  buffering on sign-off's extraction, with paths from scan_en cut (no sign-off mode times them). Pin swaps and
  buffer removal stop the incremental global route on routed nets (GRT-0703), so they are left out.
* Rebuffer chains are removed at placement only. Removed at the clock tree as well, they took the band D
  sequencer's paths to the configuration sender from -0.57 to -2.15 ns (first attempt of this run, stopped).

The ECO script was tried first on flow-42's routed database (scratch copy, not kept): the flow's view of setup went
from -1.669 to -0.580 ns with 566 buffers and 229 resized cells, 5 capacitance buffers and 3 slew buffers; 1,982
cells were new, moved or changed and 3,165 nets were routed again, to no marker and no antenna violation after
two antenna rounds. The run took about two hours on 4 threads beside other runs.

Stages
------

The floorplan, power grid and placement of the first attempt were kept (``make -o``) when the clock tree setting
changed, since the change touched no step before the tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold (ns)
     - Cells
     - Note
   * - place
     - -1.134
     - -0.611
     - 28,954
     - before legalization -0.178; legalization moved cells up to 1,041 um
   * - cts
     - -1.054
     - +0.007
     - 32,677
     - 803 hold buffers
   * - grt
     - -1.835
     - -0.355
     - 33,269
     - no overflow after the extra rounds
   * - route
     - -1.703
     - -0.879
     - 33,479
     - no marker; four antenna rounds (147, 5, 4, 2 nets) to none

Figures are the flow's own, at the slow corner, with placement or global-route parasitics.

Placement
---------

The worst placed paths run from band D's sequencer (``u_bandd_sequencer.run``, held at band D's south-west corner in
the west column) to the configuration sender at the foot of the east column and back to the sequencer's own
registers. The logic shared between them (the inverse of ``bandd_run``) was placed next to the configuration sender,
so a path between two sequencer registers crosses about 5 mm of wire twice. Repair before legalization reached
-0.178 ns, and legalization lost the rest.

The ten worst placed paths (``reports/4_place_worst.rpt``, slow corner, ideal clocks)::

  u_bandd_sequencer.run$_DFFE_PN0P_/Q u_config_sender.cfg_data[0]$_DFF_PN0_/D   -1.13
  u_bandd_sequencer.run$_DFFE_PN0P_/Q u_bandd_sequencer.armed$_DFFE_PN0P_/D   -0.83
  u_bandd_sequencer.run$_DFFE_PN0P_/Q u_bandd_sequencer.pwr_d_en$_DFFE_PN0P_/D   -0.75
  u_bandd_sequencer.run$_DFFE_PN0P_/Q u_config_sender.cfg_data[3]$_DFF_PN0_/D   -0.70
  u_bandd_sequencer.run$_DFFE_PN0P_/Q u_config_sender.cfg_data[2]$_DFF_PN0_/D   -0.70
  u_bandd_sequencer.run$_DFFE_PN0P_/Q u_config_sender.cfg_data[1]$_DFF_PN0_/D   -0.67
  u_bandd_sequencer.run$_DFFE_PN0P_/Q u_bandd_sequencer.stepping_down$_DFFE_PN0P_/D   -0.52
  u_bandd_sequencer.run$_DFFE_PN0P_/Q u_bandd_sequencer.clamp_release$_DFFE_PN0P_/D   -0.48
  u_bandd_sequencer.run$_DFFE_PN0P_/Q u_bandd_sequencer.reset_release$_DFFE_PN0N_/D   -0.31
  u_bandd_sequencer.run$_DFFE_PN0P_/Q u_bandd_sequencer.count[4]$_DFFE_PN0P_/D   -0.23

Setup after routing
-------------------

Sign-off's extraction of the routed database (``signoff --only parasitics`` in the ECO's make rule) read -2.006 ns,
worst from ``u_estimator.u_integrator.u3_power[28]`` into ``u_estimator.u_sums.sum_q[15]``. Of that path's 8.3 ns,
about 5.4 ns are 44 sg13g2_buf_1 cells in one series chain (``rebuffer8270`` to ``rebuffer8312``), each driving 3 to
15 fF, which the clock tree stage's setup repair left. The routed top holds 195 rebuffer cells in such chains, the
same 195 that the clock tree clean-up of the first attempt removed. The ECO's setup repair cannot remove them,
since buffer removal stops the incremental global route on routed nets (GRT-0703).

So the chains must come out at the clock tree, and the long wire of the sequencer's paths must then get repeaters of
its own, which the repair by sizing alone after the removal did not give. This was not run.

