Top placement to the setup target (flow-20 to flow-27)
=======================================================

Run flow-18 left the top placed at -2.883 ns. The worst paths ran from band D's
sequencer in the south strip to band D's clamps and reset at the north edge and
back to the south-edge scan ports, through the log unit's last stage, and along
the core reset tree. Eight placements of the top, each from a clean build of the
commit named in ``runs/runs.csv`` with the partition views of flow-19
(estimates from the placed partition), brought it to -0.148 ns.

Causes and fixes
----------------

The log unit's scaling was split across its second stage and the carrier sums'
running registers without a change of latency (commit db6cc04, proved equal to
log16 by ``tests/check_log_unit.sh``).

At 250 um the south strip held 308,000 um2 of cells, and the estimator spilled
up the east column with paths of 2 to 3 mm (flow-21). The strip is now 400 um
tall, and the core 2,329 x 4,347 um.

The global placer left the column hub in the middle of the east column, where it
drew the power integrator up the column (-2.31 ns in flow-22). The flow now fixes
a few register groups before global placement and frees them afterwards:
band D's sequencer and the register that samples its status beside band D, the
column hub at the foot of the east column, and the core reset synchronizer in
the middle of the south strip. The global placer's regions were tried first and
failed with GPL-0304 on a 100 x 300 um region.

Reset nets that cross the partitions get no buffer there (the partitions and the
channels between them take no cells), so a reset tree rooted at the west edge
reached the east column 1.6 ns late (flow-25). From the middle of the south strip
it climbs both columns. Band D's sequencer takes the core reset through a third
register beside it that ``rst_n`` clears at once, so the 4 mm is a register path
and not a recovery path. Wires are capped at 500 um in repair.

Three wide operations were rebuilt for depth without a change of function: the
carrier sums' 46-bit accumulation and the integrator's three-term update in
carry-select blocks, and the integrator's leading one by halving instead of a
32-stage priority chain. The bench stays bit-exact on all runs but closed_loop,
which is a listed miss for another cause.

The chains are now timed at a tenth of the core period outside in the functional
modes, where they carry nothing that the board uses, and at half the shift period
in shift.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - flow-18
     - ce61dbd
     - -2.883
     - -251.4
     - sequencer clamp enable to band D's scan outputs
   * - flow-21
     - e2273de
     - -2.245
     - -39.8
     - integrator spread up the east column
   * - flow-23
     - 897c87e
     - -0.943
     - -10.1
     - carrier sums' accumulator add
   * - flow-25
     - 8dea748
     - -1.605
     - -12.0
     - core reset tree across the partitions
   * - flow-27
     - b846373
     - -0.148
     - -0.94
     - band D sequencer's step counter

Worst paths of flow-27 (``build/retezat_sfc/reports/4_place_worst.rpt``)::

  u_bandd_sequencer.run$_DFFE_PN0P_/Q (sg13g2_dfrbpq_1) u_bandd_sequencer.count[5]$_DFFE_PN0P_/D (sg13g2_dfrbpq_1)   -0.15
  u_estimator.u_integrator.u3_power[16]$_DFF_P_/Q (sg13g2_sdfrbpq_1) u_estimator.u_sums.sum_q[42]$_DFF_P_/D (sg13g2_sdfrbpq_1)   -0.13
  u_estimator.u_integrator.u3_power[16]$_DFF_P_/Q (sg13g2_sdfrbpq_1) u_estimator.u_sums.sum_q[40]$_DFF_P_/D (sg13g2_sdfrbpq_1)   -0.11
  u_estimator.send_sub[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) u_estimator.gain_val[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   -0.08
  u_estimator.u_integrator.token3_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) u_estimator.u_integrator.u2_carrier[1]$_DFFE_PN0N_/D (sg13g2_sdfrbpq_2)   -0.07
  u_bandd_sequencer.run$_DFFE_PN0P_/Q (sg13g2_dfrbpq_1) u_bandd_sequencer.count[4]$_DFFE_PN0P_/D (sg13g2_dfrbpq_1)   -0.05
  u_estimator.send_sub[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) u_estimator.gain_val[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   -0.04
  u_estimator.u_integrator.leak_q[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) u_estimator.u_integrator.u3_power[48]$_DFF_P_/D (sg13g2_sdfrbpq_1)   -0.04
  u_estimator.u_integrator.leak_q[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) u_estimator.u_integrator.u3_power[49]$_DFF_P_/D (sg13g2_sdfrbpq_2)   -0.04
  u_estimator.u_integrator.leak_q[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) u_estimator.u_integrator.u3_power[52]$_DFF_P_/D (sg13g2_sdfrbpq_1)   -0.04
  u_core_reset_sync.rst_out_n$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) u_reg_file.bandd_status[2]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_2)    0.97

Worst paths of the partition at flow-19 (``build/sfc_band/reports/4_place_worst.rpt``), -0.032 ns::

  u_canceller.slot[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) u_canceller.history_address_q[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   -0.03
  u_canceller.gain_product_im[32]$_DFF_P_/Q (sg13g2_sdfrbpq_1) u_canceller.square_operand[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)    0.02
  u_canceller.slot[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) u_canceller.history_address_q[6]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    0.03
  rst_n (input)                        u_canceller.estimate_select[1]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    0.07
  rst_n (input)                        u_canceller.g_tap[2].reference_read_q[31]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    0.08
  rst_n (input)                        u_canceller.g_tap[1].reference_read_q[31]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    0.08
  rst_n (input)                        u_canceller.operand_select[0]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    0.08
  rst_n (input)                        u_canceller.g_tap[0].reference_read_q[31]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    0.08
  rst_n (input)                        u_sequencer.sts_ready$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)    0.08
  rst_n (input)                        u_sequencer.frame_count[0]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)    0.09
  rst_n (input)                        u_synthesis.output_pipe[0]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    0.09

Not checked at placement: hold (repaired after the clock tree), routing and
congestion, IR drop. The slacks rest on ideal clocks, placement parasitics and
the partition's estimated views.
