Run flow-60: comments without run histories, clock spread trials
================================================================

The layout is that of ``make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--record RUN=flow-60`` at de2eb09, with
``build`` linked to a cache folder that was empty when the run began. The make run started at 09:01 and ended at
12:24 with exit code 0, while trial e2 (below) ran beside it at 7 threads. Both levels were built to GDS and signed
off in that run: ``SIGNOFF PASS`` for the partition (29 checks) and the top (30 checks). The scan flush, the
floorplan check with its two cases, the power-intent cases, the stricter antenna deck, the read-outs, the
acceptance checks and the hand-off ran in the same command and passed, each case failing as it should. Under the
release bars, ``signoff run signoff/NAME.toml --release`` was run at de2eb09 on the same build, each level in its
own ``--out``: ``SIGNOFF PASS`` with 30 and 31 checks.

The records of this run are ``runs/signoff_{sfc_band,top}_flow60.txt`` and their ``_release`` twins,
``runs/flat_timing_flow60.txt``, ``runs/measure/layout_*_flow60.md``, ``runs/clock_*_flow60.md``,
``runs/ir/*_flow60.md`` with the maps, ``runs/acceptance/*_flow60.txt``, ``runs/antenna_strict_*_flow60.txt`` and
``runs/handoff_manifest_flow60.csv``, written by ``scripts/record_run.py``.


What changed
------------

Since flow-59 (4bb6796) the flow's scripts, settings, make rules and the top's sign-off configuration changed in
their comments only (a36db56): the comments state each rule and its reason, and no longer tell the runs that led to
them. Every file's non-comment lines at de2eb09 equal those at ea43f23, and the top's clock tree script equals
4bb6796's. d09fc58 (trial e1) is taken back by de2eb09.

The run reproduces flow-59. Every stage summary of both levels, the top's synthesis netlist, the sign-off
records, the flat timing, the layout and clock read-outs, the IR maps' figures and the acceptance checks are equal
to flow-59's, apart from run times and folder names, and so are both levels' final DEF and netlist, byte for byte.
The GDS files of both levels have flow-59's sizes but differ in 2,394 and 2,838 bytes, which were not traced. The
figures of ``runs/flow_build_flow59.rst`` hold for this run. The hand-off manifest names the databases' commit
de2eb09 and was written with the documents' edits not yet committed, hence "de2eb09-dirty".


Top clock spread
----------------

The top's ``clk`` registers read 2.614 to 3.481 ns at the slow corner (spread 0.867 ns) and 1.183 to 1.639 ns at
the fast corner (spread 0.456 ns), against release 1.0's 0.859 and 0.452 ns and the aim of about 0.3 ns. The
latest registers are ``u_estimator.u_sums.g_accumulator[14].value[*]``, whose clock gate stands at the south end of
its 46 registers, which spread over 1.2 mm of the east column (y = 1,077 to 2,290 um on the placed top). The
earliest are ``u_output.g_lane[2]`` and the column stages in the east column's north half.

The balancing of ``flow/retezat_sfc/clock_tree.tcl`` reads the placement estimate, with clock wires at Metal4's
resistance and capacitance. Sign-off's extraction of the routed top differs from that estimate per register by a
standard deviation of 0.069 ns at the slow corner, and by -0.30 to +0.19 ns at the extremes (flow-59, 6,639
registers). Sign-off's extraction gives the routed clock nets longer than 300 um 0.08 to 0.24 fF per um, pins
included, where the estimate takes 0.166 fF per um. The east column's north half reads up to 0.30 ns faster than
the estimate, and branches in the south strip and the east column's south half up to 0.19 ns slower. Where these
extremes fall sets the routed spread.

Trial e1 (d09fc58), from flow-59's placed top at 7 threads, moved every clock gate with a tree of its own to the
middle of its registers' span before the trees were built (193 gates, and 2 kept because their middle was blocked).
The accumulators' latest arrival fell from 3.479 to 3.370 ns, and the clock tree and global route improved, but the
routed spread rose at the slow corner, where the limiter's and the register file's branches came out late:

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-59 / flow-60
     - trial e1
     - trial e2
   * - Latest at the placement estimate after balancing
     - 3.429 ns, 967 pad cells
     - 3.368 ns, 612 pad cells
     - as e1
   * - Clock tree / global route WNS
     - +0.224 / +0.046 ns
     - +0.288 / +0.089 ns, no overflow
     - as e1
   * - ``clk`` spread at the global-route estimate, slow / fast
     - 0.724 / 0.332 ns
     - 0.696 / 0.305 ns
     - as e1
   * - ``clk`` spread on sign-off's extraction, slow / fast
     - 0.865 / 0.454 ns (5_route), 0.867 / 0.456 ns (final)
     - 0.924 / 0.410 ns (5_route)
     - 0.961 / 0.444 ns (after ECO round 1)
   * - Latest late arrival at the slow corner
     - 3.481 ns, ``g_accumulator[14]``
     - 3.495 ns, ``u_limiter.g_carrier[9]``
     - 3.651 ns, ``g_accumulator[29]``
   * - Earliest early arrival at the slow corner
     - 2.614 ns, ``u_output.g_lane[2]``
     - 2.572 ns, ``u_output.g_lane[2]``
     - 2.691 ns, ``u_column_hub``

Trial e2 added pads in the ECO on sign-off's extraction of trial e1's route (``runs/trials/eco_clock_pads.patch``,
to be applied to a36db56): each tree pin whose registers were all early, and kept 0.25 ns of setup slack at their
outputs, got pad cells in front of it, up to the latest register. It added 991 pad cells. The early tail rose (1% of
late arrivals from 2.885 to 3.107 ns), but the routed pad chains ran slower than their nominal delays, so branches
overshot the target, and the ECO's reroute of 1,363 nets took 191 minutes to reach no marker. Neither trial was
kept.


Not run or not checked
----------------------

- The top's clock spread stays at 0.867 ns (slow) and 0.456 ns (fast), past release 1.0's 0.859 and 0.452 ns.
  Balancing on routed parasitics, with pads aimed below the target and measured again, was not tried.
- Trial e2 ran only the ECO's first round and no sign-off. Trial e1 ran no ECO and no sign-off.
- Sign-off's drc still cannot see a TM2.bR pair of two wide lines. The floorplan check stands in for the
  TopMetal2 supply shapes only, and reads the placed databases, where no signal wire is drawn yet.
