Tie sharing and the scan enable in the flow's mode
==================================================

Two changes between flow-11/flow-12 (commit b31656d) and flow-13/flow-14 (commit 474a6e8) came from reading the
placed databases.

Ties
----

Every flop of the kit has a reset pin, so each unreset flop ties RESET_B high, and repair_tie_fanout gives every
load a tie of its own. The partition's floorplan log read::

  [INFO RSZ-0042] Inserted 380 tie sg13g2_tielo instances.
  [INFO RSZ-0042] Inserted 4244 tie sg13g2_tiehi instances.

so 4,624 of the 49,671 placed cells were ties (2,892 tiehi and 195 tielo at the top). The option -max_fanout 8
of repair_tie_fanout changed nothing. The placement stage now keeps one tie for each group of at most eight
nearby loads, found by halving the placed loads along the longer side (flow/common/ties.tcl). On the partition of
flow-11 this gave::

  Ties: 660 sg13g2_tiehi cells serve 4244 loads
  Ties: 64 sg13g2_tielo cells serve 372 loads

and flow-13 placed 45,999 cells against 49,671, on RTL that had grown by 677 synthesized cells in between.

Scan enable
-----------

In the flow's own mode scan_en and test_mode are free, so that repair sees shift paths too. Timed in one core
cycle with the 50% port budget, the top's scan enable tree across the 4 mm die was its worst path in flow-12::

  scan_en (input)   u_band_d/scan_en (sfc_band)                                  -6.06
  scan_en (input)   u_estimator.u_sums.res_log[13]$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)   -5.81

The enable changes only between shift cycles at 25 MHz, and the sign-off modes hold it by case analysis (func,
bandd_off) or time it at the 40 ns shift period. The flow's mode now gives paths from the test controls five
core cycles (set_multicycle_path -setup 5, -hold 4), in both levels' SDC and in that mode only.

==========================  ===============  ===============
top figure                  flow-12          flow-14
==========================  ===============  ===============
WNS (ns)                    -6.057           -4.654
TNS (ns)                    -4,256           -458
placed cells                29,277           26,667
worst path                  scan_en tree     limiter (RTL)
==========================  ===============  ===============

The RTL changed between the two runs as well, so the cell counts compare the flow only roughly.
