Run flow-58: the current RTL signed off at both levels
=====================================================

The layout is that of ``make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--record RUN=flow-58`` at 165a4cf, in a
fresh clone whose ``build`` links to an empty cache folder. It started at 22:07 and ended at 01:26 with exit code
0. Both levels were built to GDS and signed off in that run: ``SIGNOFF PASS`` for the partition (29 checks) and
the top (30 checks). The scan flush, the floorplan and power-intent cases, the stricter antenna deck, the
read-outs, the acceptance checks and the hand-off ran in the same command and passed, each case failing as it
should. Under the release bars, ``signoff run signoff/NAME.toml --release`` was run at the same commit on the same
build, each level in its own ``--out``: ``SIGNOFF PASS`` with 30 and 31 checks.

The records of this run are ``runs/signoff_{sfc_band,top}_flow58.txt`` and their ``_release`` twins,
``runs/flat_timing_flow58.txt``, ``runs/measure/layout_*_flow58.md``, ``runs/clock_*_flow58.md``,
``runs/ir/*_flow58.md`` with the maps, ``runs/acceptance/*_flow58.txt``, ``runs/antenna_strict_*_flow58.txt`` and
``runs/handoff_manifest_flow58.csv``, written by ``scripts/record_run.py``. The pictures ``runs/retezat_sfc_layout.png``,
``runs/retezat_sfc_final.png`` and ``runs/retezat_sfc_congestion.png`` are this run's.


What changed against flow-57
----------------------------

Flow-57 (15c69f0) failed the top's sign-off on one pin, ``u_estimator.u_integrator.u_ram.u_ram/A_DOUT[7]`` at
66.27 fF against 64 fF (``runs/flow_build_flow57.rst``). The ECO judged memory outputs against the Liberty limit
in its own view, and the second round's reroute lengthened a wire that the first round had left at 61.7 fF. From
85c6836 the ECO buffers the 64x64 memory's outputs from 57.6 fF, 90% of the limit
(``eco_memory_max_capacitance`` in ``flow/retezat_sfc/settings.tcl``). Nothing else in the flow changed.

Every stage of the partition and the top's stages up to detailed routing give flow-57's results: the partition's
databases and final netlist are equal to flow-55's, and the top's global-route and routed databases are equal
to flow-57's. The ECO is where the runs part:

.. code-block:: text

   ECO: capacitance round 1, 13 buffers
   ECO: driver round 1, 76 buffers, setup -0.106 ns
   ECO: after repair, setup 0.072 ns (before -0.707), hold 0.050 ns
   ECO: 309 cells new, moved or changed, 614 nets to route again
   ...
   ECO: after repair, setup 0.062 ns (before 0.062), hold 0.051 ns
   ECO: 3 cells new, moved or changed, 6 nets to route again

Sign-off's ``electrical`` check on the final top:

.. code-block:: text

   capacitance/func/slow_1p08V_125C pass 0 pins over; worst u_estimator.u_integrator.u_ram.u_ram/A_DOUT[27] 56.44 fF (at most 64)
   slew/func/slow_1p08V_125C pass 0 pins over; worst u_estimator.u_integrator.u_ram.u_ram/A_REN 0.3002 ns (at most 0.5952)


Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-55 (layout ab49794, sign-off 94960e6)
     - flow-57 (15c69f0)
     - flow-58 (165a4cf)
   * - Partition sign-off
     - PASS, setup +0.067 ns, hold +0.049 ns
     - PASS, the same slacks
     - PASS (29 checks, 30 under the release bars), the same slacks
   * - Top placed / clock tree / global route WNS
     - +0.226 / +0.114 / -0.581 ns
     - +0.423 / +0.224 / +0.048 ns
     - +0.423 / +0.224 / +0.048 ns, no overflow
   * - Top routed setup before the ECO, flow's view
     - -0.372 ns
     - +0.015 ns
     - +0.015 ns
   * - Top ECO, cells changed in rounds 1 and 2
     - 303 and 4
     - 306 and 3
     - 309 and 3
   * - Top sign-off
     - PASS, setup +0.104 ns, hold +0.033 ns
     - FAIL, one pin at 66.27 fF
     - PASS (30 checks, 31 under the release bars), setup +0.062 ns, hold +0.036 ns
   * - Worst memory output load at the slow corner
     - not recorded
     - 66.27 fF
     - 56.44 fF
   * - Flat timing, worst of every mode and corner
     - setup +0.067 ns, hold +0.033 ns
     - not run
     - setup +0.062 ns, hold +0.036 ns
   * - IR, top VDD / VDD_D / VSS, worst sum of both levels
     - 0.64% / 0.17% / 0.24%, 0.91%
     - not run
     - 0.68% / 0.17% / 0.33%, 0.95%
   * - Power, partition / top
     - 61.7 / 293.4 mW
     - 61.7 / 293.3 mW
     - 61.7 / 293.3 mW
   * - Top's own cells, placed / final
     - 30,111 / 34,171
     - 30,374 / 34,427
     - 30,374 / 34,425
   * - Clock spread at the slow corner, partition / top ``clk``
     - 0.670 / 0.775 ns
     - not run
     - 0.670 / 0.811 ns
   * - Mutants by the design's bench, top, under the release bars
     - 96.7% and 80.0%
     - 96.7% and 80.0%
     - 96.7% and 80.0%
   * - Stricter antenna deck
     - no marker at either level
     - no marker at either level
     - no marker at either level

Steps of the make run after the two sign-off runs, each with its result in the log:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Scan flush of both levels, floorplan check and its case, power-intent check cases
     - scan shift PASS at both levels, floorplan check and its case as they should, UPF check cases as they should
   * - Stricter antenna deck on both GDS
     - strict_antenna PASS at both levels, no marker
   * - Flat timing and its three cases, layout figures, IR maps, congestion map, clock report and its case
     - flat timing in every mode and corner, its three cases failing as they should
   * - Acceptance (IR, band D four-state with its loss case, domain audit) and their cases
     - ACCEPTANCE IR PASS (worst sum 0.95% of 2%), band D four-state and audit PASS, cases failing as they should
   * - Hand-off, read back, and its cases
     - handoff-check PASS, slacks read back within 1 ps of sign-off, its cases failing as they should

The hand-off manifest names the databases' commit 165a4cf and was written with ``runs/signoff.csv`` renewed by
the run's ``--record`` but not yet committed, hence "165a4cf-dirty".


Not run or not checked
----------------------

- The top's clock spread at the slow corner grew from 0.775 ns (flow-55) to 0.811 ns, against the aim of about
  0.3 ns. It was not worked on in this run.
- The flow's own final report of the top lists fanout over 8 on six pins (for example ``fanout5137/X`` at 12),
  where sign-off's ``electrical`` check, which counts antenna diodes as capacitance and not as fanout, finds at
  most 8. The difference was not traced further.
