Sign-off and checks of the final top (flow-43)
==============================================

The top of run flow-43 (placement at commit 7332bf4, clock tree to final stage at 7d4f10a) was judged by ``signoff
run signoff/retezat_sfc.toml -D build=build`` in three parts, each with its own ``--out``, started together on the
final GDS, and by the project's own checks on its final netlist. The partition under it is that of flow-37, whose
own sign-off passed at commit 7354701. Paths under ``build/`` stand for the run's cache folder.

Sign-off
--------

Part A, every check but drc, lvs, gatesim and mutants (4 threads)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  structure    6 of 6 items passed, 47 s
  PASS  placement    3 of 3 items passed, 86 s
  PASS  crossings    9 of 9 items passed, 126 s
  PASS  antenna      1 of 1 items passed, 159 s
  PASS  equiv        6 of 6 items passed, 334 s
  PASS  routing      6 of 6 items passed, 473 s
  PASS  grid         9 of 9 items passed, 526 s
  PASS  bench        16 of 16 items passed, 527 s
  PASS  parasitics   3 of 3 items passed, 529 s
  OPEN  electrical   25 of 28 items passed, 532 s
  OPEN  slack        42 of 63 items passed, 533 s
  PASS  power        4 of 4 items passed, 534 s
  PASS  corners      15 of 15 items passed, 534 s
  PASS  coverage     3 of 3 items passed, 535 s
  PASS  macros       11 of 11 items passed, 537 s
  PASS  rtl          6 of 6 items passed, 542 s
  FAIL  ir           2 of 3 items passed, 605 s
  PASS  constrained  26 of 26 items passed, 710 s
  FAIL  clocks       19 of 24 items passed, 710 s
  PASS  exceptions   3 of 3 items passed, 710 s
  PASS  sdc          30 of 30 items passed, 711 s
  FAIL  levels       1 of 2 items passed, 0 s
  SIGNOFF FAIL retezat_sfc (not signed off): 20 passed; failed: ir, clocks, levels; open: slack, electrical; not run: mutants, gatesim, frozen, drc, lvs, rebuilt, goals, faults, record

Part C, gatesim and mutants (4 threads)::

  OPEN  gatesim      12 of 24 items passed, 297 s
  PASS  mutants      2 of 2 items passed, 976 s
  SIGNOFF PARTIAL retezat_sfc (not signed off): 1 passed; open: gatesim; not run: lock, design, bench, coverage, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, ante...

Part B, drc and lvs (6 threads)::

  PASS  lvs          11 of 11 items passed, 938 s
  PASS  drc          3 of 3 items passed, 2647 s

The failing items of part A (the text of each open row is left out)::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_estimator.u_integrator.u_ram.u_ram/A_DOUT[22] 65.78 fF (at most 64)
  fail capacitance/bandd_off/slow_1p08V_125C: 1 pins over; worst u_estimator.u_integrator.u_ram.u_ram/A_DOUT[22] 65.78 fF (at most 64)
  fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_estimator.u_integrator.u_ram.u_ram/A_DOUT[22] 65.78 fF (at most 64)
  fail setup/func/slow_1p08V_125C: -2.9873 ns (at least 0), u_estimator.u_integrator.leak_q[0]$_DFF_PN0_/Q to u_estimator.u_integrator.u3_power[2]$_DFF_P_/D; 137 of 13686 endpoints miss, by 162 ns in...
  fail output_setup/func/slow_1p08V_125C: -0.054135 ns (at least 0), u_bandd_sequencer.pwr_d_en$_DFFE_PN0P_/Q to pwr_d_en; 1 of 179 endpoints miss, by 0.05414 ns in all
  fail hold/func/slow_1p08V_125C: -0.43063 ns (at least 0), u_estimator.u_integrator.out_word[14]$_DFF_P_/Q to u_estimator.u_integrator.memory_q[48]$_DFF_PN0_/SCD; 81 of 13220 endpoints miss, by 18.4...
  fail output_hold/func/slow_1p08V_125C: -0.11288 ns (at least 0), u_output.g_lane[3].port_re[0]$_DFF_PN0_/Q to out_d_re[0]; 10 of 179 endpoints miss, by 0.6485 ns in all
  fail hold/func/typ_1p20V_25C: -0.25427 ns (at least 0), u_estimator.u_integrator.out_word[14]$_DFF_P_/Q to u_estimator.u_integrator.memory_q[48]$_DFF_PN0_/SCD; 83 of 13220 endpoints miss, by 10.59 ...
  fail output_hold/func/typ_1p20V_25C: -0.069867 ns (at least 0), u_output.g_lane[3].port_re[0]$_DFF_PN0_/Q to out_d_re[0]; 11 of 179 endpoints miss, by 0.4291 ns in all
  fail hold/func/fast_1p32V_m40C: -0.17749 ns (at least 0), u_estimator.u_sums.open_used[5]$_DFF_PN0_/Q to u_estimator.u_sums.used[5]$_DFF_PN0_/SCD; 113 of 13220 endpoints miss, by 7.805 ns in all
  fail output_hold/func/fast_1p32V_m40C: -0.044122 ns (at least 0), u_output.g_lane[3].port_re[0]$_DFF_PN0_/Q to out_d_re[0]; 11 of 179 endpoints miss, by 0.2887 ns in all
  fail setup/bandd_off/slow_1p08V_125C: -2.9873 ns (at least 0), u_estimator.u_integrator.leak_q[0]$_DFF_PN0_/Q to u_estimator.u_integrator.u3_power[2]$_DFF_P_/D; 136 of 13514 endpoints miss, by 162 ...
  fail hold/bandd_off/slow_1p08V_125C: -0.43063 ns (at least 0), u_estimator.u_integrator.out_word[14]$_DFF_P_/Q to u_estimator.u_integrator.memory_q[48]$_DFF_PN0_/SCD; 81 of 13048 endpoints miss, by...
  fail output_hold/bandd_off/slow_1p08V_125C: -0.11288 ns (at least 0), u_output.g_lane[3].port_re[0]$_DFF_PN0_/Q to out_d_re[0]; 10 of 170 endpoints miss, by 0.6485 ns in all
  fail hold/bandd_off/typ_1p20V_25C: -0.25427 ns (at least 0), u_estimator.u_integrator.out_word[14]$_DFF_P_/Q to u_estimator.u_integrator.memory_q[48]$_DFF_PN0_/SCD; 83 of 13048 endpoints miss, by 1...
  fail drop/VDD: 2.3742 % (at most 1), 28.5 mV at partition_diode_95 (2189.52, 888.3)
  fail port_skew/func/slow_1p08V_125C/clk: 0.63376 ns (at most 0.5), u_input.port_re[34]$_DFF_P_/CLK at 4.171, mean 3.537; 100 of 247 port registers over
  fail slew/func/typ_1p20V_25C: 186.94 ps (at most 150), u_estimator.u_sums.sum_q[32]$_DFF_P_/CLK; 1 of 6591 pins over
  fail port_skew/bandd_off/slow_1p08V_125C/clk: 0.63123 ns (at most 0.5), u_input.port_re[34]$_DFF_P_/CLK at 4.171, mean 3.54; 118 of 245 port registers over
  fail slew/bandd_off/typ_1p20V_25C: 186.94 ps (at most 150), u_estimator.u_sums.sum_q[32]$_DFF_P_/CLK; 1 of 6559 pins over
  fail slew/shift/typ_1p20V_25C: 186.94 ps (at most 150), u_estimator.u_sums.sum_q[32]$_DFF_P_/CLK; 1 of 6591 pins over
  fail pending/*: nothing fails under the pending row retezat_sfc:levels: remove the row

In all, 24 checks pass: the 20 of part A, levels, lvs, drc and mutants. The levels check failed in part A only because ``signoff/pending`` still held the row for flow-42's miss. With the
row removed, a run of ``--only levels,ir,clocks,electrical,slack,gatesim`` passed levels and left the other five
OPEN, each on its row of ``signoff/pending``.

Two other rows of the six VDD taps were tried with the ir check alone, on copies of the configuration that were not
kept: over bands A, B and C, 2.11% (worst at the east column's foot); over the south strip and bands A and C, 2.33%.
The top's grid, not the taps' place, sets the drop once the partitions' power is counted.

Project checks on the final netlist
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan flush (``make scan-shift-top``)
     - PASS: every chain returns its input after its traced length (chains 0 to 7 after 2,388 to 2,391 cycles,
       8 to 15 after 796 and 797, 16 to 18 after 2,160 and 2,161, 19 after 80), with band D powered and pwr_d_en
       held; the trace passes the scan_out gates while scan_en is 1
   * - Domain audit (``make domain-audit``)
     - PASS: 65 outputs and 84 inputs of u_band_d checked, one antenna diode on each output
   * - Four-state band D (``make fourstate-bandd``)
     - PASS in both cases (power-down on request in mid-workload, and pwr_d_good lost), scan_out known after reset
   * - Flat timing (``make flat-timing``, ``runs/flat_timing_flow43.txt``)
     - setup -2.987 ns at the slow corner, as sign-off; hold -0.623 ns at out_d_re[0] against the SDC's port budget
       (sign-off's output hold reads -0.113 ns there); +0.156 / +0.159 ns inside the partitions at the slow corner
   * - IR maps (``make ir-maps``, ``runs/ir/``)
     - VDD worst 28.5 mV at band A's east edge, VDD_D 4.7 mV, VSS 3.6 mV
   * - Layout (``make measure-layout``, ``runs/measure/layout_retezat_sfc_flow43.md``)
     - core 2,379 x 4,347 um; cells 86.1% with macros; clk latency 2.87 to 4.38 ns at the slow corner (spread
       1.51 ns, 1.11 on flow-42)

Stricter antenna deck
---------------------

Sign-off's antenna check cannot see the partitions' inputs, whose abstract carries no gate area, and the kit's
antenna deck passes a gate that a higher metal joins to a diode. A copy of the kit's antenna deck that counts every
diode over 0.16 um2 at every metal (made under /tmp by a sed of the kit's ``antenna.drc``, not kept) was run on
flow-43's GDS with KLayout (40 minutes, one thread). It marked two places:

* ratio 270 against 200 on Metal5 to TopMetal2 at (2175.98, 1786.1) and (2175.98, 1788.0) um, two gates at band B's
  east edge, where the partition's inputs are;
* ratio 200.3 on Metal2 to TopMetal2 at (2349.3 to 2349.8, 3323.5 to 3325.1) um in the east column at band C's
  height, within the 220 that may stand.

The first is a weakness that sign-off does not report. The net was not traced to its pin, and no repair was run.
