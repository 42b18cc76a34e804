Sign-off and checks of the final top (flow-42)
==============================================

The top of run flow-42 (placement and clock tree at commit 5097858, routing at
aebe835, ECO and final stage at 4732546) was judged by ``signoff run
signoff/retezat_sfc.toml`` in three parts, each with its own ``--out``, and by
the project's own checks on its final netlist. The partition under it is that
of flow-37. The VDD taps were moved over the south strip at commit 4cddaef and
the ir check was run again; nothing else changed between the parts.

Sign-off
--------

Part A, every check but mutants, gatesim, drc and lvs (8 threads)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  structure    6 of 6 items passed, 43 s
  PASS  placement    3 of 3 items passed, 51 s
  PASS  equiv        6 of 6 items passed, 80 s
  PASS  antenna      1 of 1 items passed, 120 s
  PASS  grid         9 of 9 items passed, 126 s
  OPEN  coverage     1 of 2 items passed, 164 s
  OPEN  bench        15 of 16 items passed, 165 s
  PASS  crossings    9 of 9 items passed, 171 s
  PASS  parasitics   3 of 3 items passed, 220 s
  FAIL  electrical   16 of 28 items passed, 220 s
  PASS  macros       11 of 11 items passed, 222 s
  FAIL  slack        61 of 63 items passed, 222 s
  PASS  corners      15 of 15 items passed, 222 s
  PASS  power        4 of 4 items passed, 303 s
  PASS  rtl          6 of 6 items passed, 344 s
  PASS  constrained  26 of 26 items passed, 350 s
  PASS  clocks       24 of 24 items passed, 350 s
  PASS  exceptions   3 of 3 items passed, 352 s
  PASS  sdc          30 of 30 items passed, 353 s
  PASS  routing      6 of 6 items passed, 358 s
  FAIL  ir           2 of 3 items passed, 402 s
  FAIL  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL retezat_sfc (not signed off): 19 passed; failed: ir, slack, electrical, levels; open: bench, coverage; not run: mutants, gatesim, frozen, drc, lvs, rebuilt, goals, faults, record

The failing items::

  fail run/test=closed_loop,seed=9: BENCH FAIL, after: [23798] ERROR: applied gain never reached the requested gain; see build/signoff/retezat_sfc/bench/run.test=closed_loop,seed
  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_estimator.u_sums.u_log.stage_fraction[2]$_DFF_PN0_/D 2.572 ns (at most 2.507), _23183_/Y 2.57 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_estimator.u_integrator.u_ram.u_ram/A_DOUT[55] 90.45 fF (at most 64), u_estimator.u_integrator.u_ram.u_ram/A_DOUT[57] 88.8 fF (at mos
  fail capacitance/func/typ_1p20V_25C: 3 pins over; worst u_estimator.u_integrator.u_ram.u_ram/A_DOUT[55] 81.22 fF (at most 64), u_estimator.u_integrator.u_ram.u_ram/A_DOUT[57] 79.75 fF (at most
  fail capacitance/func/fast_1p32V_m40C: 3 pins over; worst u_estimator.u_integrator.u_ram.u_ram/A_DOUT[55] 72.02 fF (at most 64), u_estimator.u_integrator.u_ram.u_ram/A_DOUT[57] 70.72 fF (at mo
  fail slew/bandd_off/slow_1p08V_125C: 2 pins over; worst u_estimator.u_sums.u_log.stage_fraction[2]$_DFF_PN0_/D 2.572 ns (at most 2.507), _23183_/Y 2.57 ns (at most 2.507)
  fail capacitance/bandd_off/slow_1p08V_125C: 5 pins over; worst u_estimator.u_integrator.u_ram.u_ram/A_DOUT[55] 90.45 fF (at most 64), u_estimator.u_integrator.u_ram.u_ram/A_DOUT[57] 88.8 fF (a
  fail capacitance/bandd_off/typ_1p20V_25C: 3 pins over; worst u_estimator.u_integrator.u_ram.u_ram/A_DOUT[55] 81.22 fF (at most 64), u_estimator.u_integrator.u_ram.u_ram/A_DOUT[57] 79.75 fF (at

With the VDD taps over the south strip, the ir check passes (``--only ir``):
worst drop 6.76 mV (0.56%) against 17.7 mV (1.48%) with every tap over bands A
to C. The maps of this run were committed as ``runs/ir/retezat_sfc_VDD.png``,
``_VSS.png`` and ``_VDD_D.png`` at commit 4cddaef and have since been replaced by
those of flow-43. The top's own analysis sees only band D's supply pin on VDD_D;
the drop inside the partitions is the partition's (0.088%). Flow-43's analysis
notes that each partition counts with the 58.76 mW of its own sign-off run and
reads 2.37%. Whether this run's analysis counted that power was not recorded; its
levels check found no run of the partition's own on the GDS (below).

Part C, mutants, gatesim and levels (4 threads)::

  OPEN  mutants      0 of 1 items passed, 185 s
  FAIL  gatesim      0 of 24 items passed, 203 s
  FAIL  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL retezat_sfc (not signed off): 0 passed; failed: gatesim, levels; open: mutants; not run: lock, design, bench, coverage, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, goals, faults, record

On the synthesized top, every run but closed_loop passes from the starts seed1,
seed3 and all ones, and fails from seed2, where band A's first outputs read
(-2166, -783) and on where the model gives zeros. A register without a reset on
band A's path that the seed sets is the likely cause; it was not traced. The
final netlist was not simulated, since the check stops at the synthesized one.
The levels check found no run of the partition's own on the GDS that the top
reads, since the partition's recording run named its build folder by an
absolute path; the partition was judged again with ``-D build=build``.

Part B, drc and lvs (4 threads), started at the same time as part A, had not
ended after 45 minutes when work on this run stopped, so the top's layout
was not judged by either.

Project checks on the final netlist
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Domain audit
     - ``make domain-audit AUDIT_ODB=build/retezat_sfc/6_final.odb``
     - pass: 65 band D outputs each through a clamp (and one antenna diode), 84 inputs held by the top
   * - Scan flush
     - ``make scan-shift-top BAND_ODB=build/sfc_band/6_final.odb TOP_ODB=build/retezat_sfc/6_final.odb``
     - pass: all 20 chains (2,388 to 2,391, 796 to 797, 2,119 and 80 flops) return their input, band D powered up, pwr_d_en held, no scan flop drives an asynchronous reset
   * - Four-state band D run, cases request and loss
     - ``make fourstate-bandd NETLIST=build/retezat_sfc/6_final.v``
     - fail: bands A to D match the model on every slot (265 each), no watched state bit goes unknown, band D's inputs read 0 while off, but scan_out[17] is unknown for 630 cycles after reset
   * - Flat timing, three modes at two corners
     - ``tests/flat_timing/flat_timing.sh`` on both levels' sign-off netlists and SPEFs
     - every mode and corner ran (``runs/flat_timing_flow42.txt``): setup -1.902 ns in func and bandd_off at the slow corner, hold -0.065 ns at the slow corner on out_d_re[15], +0.009 ns at the fast corner; +0.156 / +0.044 ns inside the partitions

Chain 17 ends on ``u_estimator.u_sums.u_log.stage_position[3]``, a flop with a
reset that loads the log unit's result each cycle. The carrier sums it reads
have no reset, so its output stays unknown until the first sums are valid, and
the port shows it. Gating each scan_out with scan_en would keep the ports at 0
outside shift; it was not done.
