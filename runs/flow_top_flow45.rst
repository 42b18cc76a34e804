Top implementation on the partition of flow-44 (flow-45)
========================================================

Flow-45 implements the top again from synthesis on the partition of flow-44, with ``make top-final NUM_CORES=8``
in the build folder of flow-44. Before it, trial runs in a scratch build (not kept) took the top to the clock tree
and to global routing on provisional partition views, which were written from flow-44's first clock tree database
(``5_cts.odb``, placement parasitics) by a copy of ``flow/sfc_band/abstract.tcl``. The partition's LEF does not
change between stages, since its floorplan fixes the pins.

Changes since flow-43
---------------------

RTL, each with its reason in the commit:

* ``config_sender`` registers band D's run flag before its pick logic (commit 9be6c56). Placement missed by
  1.13 ns from ``u_bandd_sequencer.run`` into ``u_config_sender.cfg_data[0]``: 3.6 ns of wire from band D's corner
  to the foot of the east column, then 3.4 ns of pick logic. The first trial placement read -1.134 ns exactly as
  flow-43; with the register, the trial read -0.158 ns and no sequencer path was among the worst.
* The power integrator decodes its leak shift a cycle ahead (commit 2d544a2): the sample's shift 26 - L and the
  mask of the bits below 2^L are registered from the leak setting beside ``leak_q``. The trial's global route
  missed by 1.63 ns from ``leak_q`` into ``u3_power``. The second trial placement read -0.084 ns.
* The integrator's renormalization shifts by the leading one's position and one more, so that the shifter's
  selects don't wait for the exponent's increment (commit b10bdf5). The two forms were proved equal for every
  input by ``yosys sat`` on a small module holding both.

Flow:

* Rebuffer chains also come out at the clock tree stage, and ``repair_design`` then gives long wires repeaters
  again before the repair by sizing (``flow/common/cts.tcl``, top setting ``rebuffer_cleanup {place cts}``). On
  flow-43 a chain of 44 ``sg13g2_buf_1`` that this stage left took 5.4 ns of the routed top's worst path.
* A clock gate drives its registers itself only within 40 um (``cts_gate_reach``); at 150 um one clock pin saw
  186.9 ps of slew at the typical corner on flow-43.
* The grid: TopMetal1 straps of 6 um every 37.8 um over the columns and the south strip, joined to the rails by via
  stacks two cuts wide, and TopMetal2 straps of 16 um (``flow/retezat_sfc/grid.tcl``, settings). OpenROAD's static
  analysis of a placed top (``flow/retezat_sfc/grid_estimate.tcl``, each partition at 58.8 mW, the top's cells at
  the analysis' default activity) estimated 2.11% on flow-43's grid, where sign-off read 2.37%, and estimates 0.68%
  on this one. These are estimates. The first attempt of flow-45 used via stacks as wide as the straps and 8 um
  TopMetal2 straps (0.73% estimated); its global route left 42 edges of overflow on Metal2 to Metal4 against the
  20 allowed, and stopped.
* The ECO sizes no register, so that no clock net is routed again, and buffers capacitance misses once more after
  its repairs.

Trial estimates of the drop (OpenROAD static analysis on flow-43's placement, VDD, the six taps of flow-43):

.. list-table::
   :header-rows: 1

   * - TopMetal1 straps
     - Via stacks
     - TopMetal2 straps
     - Drop (estimate)
   * - 2.2 um every 75.6 um
     - strap wide
     - 4 um
     - 2.11%
   * - 6 um every 75.6 um
     - strap wide
     - 4 um
     - 1.47%
   * - 2.2 um every 75.6 um
     - strap wide
     - 8 um
     - 1.68%
   * - 10 um every 75.6 um
     - strap wide
     - 8 um
     - 0.96%
   * - 6 um every 37.8 um
     - strap wide
     - 8 um
     - 0.73%
   * - 6 um every 37.8 um
     - two cuts
     - 8 um
     - 0.89%
   * - 6 um every 37.8 um
     - two cuts
     - 16 um
     - 0.68%

Three rows of taps at the bands' middles, or at the partitions' edges, read higher than the rows of flow-43 on the
same grids, so the taps stay.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold (ns)
     - Cells
     - Note
   * - place
     - -0.334
     - -0.674
     - 28,988
     - worst ``u3_power[57]`` into ``word_q[2]``, the last gate (``sg13g2_nand3_1``) driving 80 fF at 1.15 ns of slew
   * - cts
     - -0.576
     - -0.003
     - 32,803
     - 138 rebuffer cells removed; same worst path
   * - grt
     - -0.966
     - -0.396
     - 33,395
     - no overflow (flow-43: -1.835 ns)
   * - route
     - -0.919
     - -0.885
     - 33,608
     - no marker after two antenna rounds (137, then 8 nets); about 2 hours on 8 threads
   * - eco
     - -0.479
     - +0.050
     - 
     - the ECO's own view after its repairs, on sign-off's extraction of the route (-1.999 ns and -0.405 ns there);
       859 cells changed and 1,454 nets routed again to no marker, one antenna round (5 nets) to none; rows cut
       only beside the memory (commit b6cf89c)
   * - final
     - -2.553
     - -0.004
     - 34,245
     - the flow's own nominal extraction (OpenROAD's rcx); sign-off's figures are in ``runs/signoff_top_flow45.rst``
   * - eco (second)
     - -0.189
     - +0.050
     - 34,032
     - commit f17f1b5: setup repaired by sizing only, after 138 buffers at the slow drivers of failing paths; 550
       cells changed and 1,092 nets routed again to no marker in 55 minutes on 8 threads, one antenna round (9 nets,
       15 diodes) to none
   * - final (second)
     - -0.231
     - +0.035
     - 34,032
     - the flow's own nominal extraction; this is the flow's final database from here on

Figures are the flow's own, at the slow corner, with placement or global-route parasitics, except the ECO's.
Synthesis ran at commit b10bdf5, the floorplan to detailed routing at aacb98a, the first ECO and its final stage at
b6cf89c, and the second ECO and its final stage at f17f1b5 (``runs/runs.csv``).

The ECO
-------

The ECO's first run stopped on a via stack of a VSS TopMetal1 strap that stood on a rail end cut beside the 64x64
memory, at (2185.48, 388.60); the denser straps put it there. The ECO now takes such stacks out with their rail ends
(commit 1207e2b; 6 on this top, none on the partition).

Its second run shortened 2,095 rows, at the partitions' edges as well as the memory's, and moved 1,143 cells out of
the cut ends. That run's router was stopped in its set-up after 25 minutes when the build ended. Run again in a
scratch folder from the same routed database (commit b38b1fb, 8 threads), the router left its set-up in under five
minutes, so that stop was not reproduced; its detailed routing then went 18,845, 7,734, 7,134, 3,074, 2,249, 1,535,
1,197, 964, 747, 733 and 594 markers over iterations 0 to 10, each later iteration on about one core, and every
marker of iteration 10 lay in one 200 um window of the east column beside band A's east edge (x 2,200 to 2,300 um,
y 800 to 1,000 um), where the ECO's moved and new cells sat among the clock buffers. That run was stopped at 484
markers after 11 iterations.

The partition's own Metal1 stays 7.34 um inside its edge (its GDS of flow-44), so the top's rails may end against
it, and only the memories need the cut. The ECO now cuts rows only beside the blocks named in the level's
``memories`` (commit b6cf89c); the partition, whose blocks are all memories, is not affected. Run in a second scratch
folder on 7 threads, beside the first, with this rule, the ECO's run cut 35 rows at the 64x64 memory, moved no cell
and reached the same repairs::

  ECO: 35 rows shortened at 35 memory edges in 2 channels, 36 rail ends cut back, 0 cells to move
  ECO: setup repair to -0.479 ns
  ECO: after repair, setup -0.479 ns (before -1.999), hold 0.050 ns
  ECO: 859 cells new, moved or changed, 1454 nets to route again

Its detailed routing went 5,579, 2,428, 2,236, 443, ... 12, 6 and 2 markers to none after 21 iterations (about two
hours), and one antenna round (5 nets) left no violation. Both scratch runs were ``flow/common/eco.tcl`` with one
added ``write_db`` of the placed and globally routed ECO before detailed routing; the second run's databases and
reports were copied into the build folder as the ECO stage's result, and the final stage and the GDS ran from them
with the make rules' commands.

The flow's stamps were written again by hand before and after these runs: the ECO's script changed after the
partition and the top had been built up to routing, which made the stamps of every later stage differ, although
neither change alters the partition's ECO. ``make -t`` then touched the databases up to the ECO. While the stamps were
renewed, make ran the partition's views again from the same final database (views written at 22:17 to 22:18) and the
top's floorplan, grid and placement again; the placement's figures came out equal to flow-45's (-0.334 ns, -2.418 ns
in all, -0.674 ns of hold, 28,988 cells, 666,396 um2), and the later stages were not run again.

Sign-off's checks of the routed database are in ``runs/signoff_top_flow45_route.rst``.

The second ECO
--------------

Sign-off's setup of the final top after the first ECO was -2.922 ns through two chains of 17 and 25
``sg13g2_buf_1`` that the ECO's own setup repair (``repair_timing`` with its buffering moves) had strung between
the integrator's comparison gates. In the ECO's view each of those buffers cost 0.09 ns, since their new nets had
no wire yet; routed, they cost 0.10 to 0.27 ns each, 6.2 ns of the 9.3 ns path.

Without the ECO the worst paths were slow drivers on long wires: one ``sg13g2_nand3_1``, made in one size only,
drove 155 fF at 2.1 ns of slew into ``word_q[2]`` (1.69 ns of delay), and an ``sg13g2_a221oi_1`` drove 112 fF into
``u_sums.previous[3]``. The ECO now repairs setup in two steps (commit f17f1b5, ``flow/common/eco.tcl``): every net
on a failing path whose driver is no buffer or inverter and whose slew at the slow corner is over ``eco_setup_slew``
gets ``eco_slew_buffer`` at the driver's output pin, and ``repair_timing`` then only sizes (``-skip_buffering``).
Registers are still not sized.

Trial runs of the ECO's repairs alone on the routed database (to the repaired netlist, not placed or routed; not
kept), each on 4 threads:

.. list-table::
   :header-rows: 1

   * - eco_setup_slew
     - Driver buffers
     - Setup after buffering (ns)
     - After sizing (ns)
   * - 0.4 ns
     - 211
     - -0.706
     - -0.183
   * - 0.5 ns
     - 138
     - -0.706
     - -0.189
   * - 0.8 ns
     - 44
     - -0.774
     - -0.497
   * - 0.5 ns, gate cloning allowed
     - 138
     - -0.706
     - -0.189

The top's settings take 0.5 ns. In the ECO's view the worst path after the repairs runs from
``u_estimator.u_integrator.sample_shift_q[0]`` into ``u3_power[49]`` through 38 cells (gates and fanout buffers) on short wires, the
integrator's leak shift, which neither buffering nor sizing shortens.

The second ECO ran from the same routed database in the build folder, with the make rule's command (its sign-off
extraction of the route was unchanged), on 8 threads::

  ECO: 35 rows shortened at 35 memory edges in 2 channels, 36 rail ends cut back, 0 cells to move
  ECO: slew round 1, 2 buffers
  ECO: capacitance round 1, 2 buffers
  ECO: driver round 1, 138 buffers, setup -0.706 ns
  ECO: setup repair to -0.189 ns
  ECO: after repair, setup -0.189 ns (before -1.999), hold 0.050 ns
  ECO: 550 cells new, moved or changed, 1092 nets to route again

Detailed routing went 3,470, 1,206, 1,033, 175, 140, 115 and 19 markers to none after 8 iterations; one antenna
round (9 nets, 15 diodes) was routed to none. The whole stage took 55 minutes. The final stage and the GDS then ran
as ``make top-final`` (3.7 minutes).

Build stamps. The ECO's script and the top's settings changed after both levels were built, so the stamps of every
stage of the top, and of the partition's ECO and later stages, no longer matched, although neither change alters
the partition or the top before its ECO. The stamps were written again (``make`` of the stamp files alone) and
``make -t band-final band-views top-eco`` marked the databases current. Two slips happened on the way and are
recorded here. A second ``make -t`` of the partition alone left its LEF newer than the top's floorplan, so a
``make`` run to check the result ran the top's floorplan and grid again (the same as before: 25,101 instances,
1,150 rows) and began its placement, which was stopped before it wrote a database; the top's placement log in the
build folder was lost, and its figures stand in the table above. A check run with ``PYTHON=false`` emptied the RTL
lists, so make ran the partition's synthesis, which stopped at once and wrote no netlist but removed its work folder
and wrote over its log; the synthesized netlist the later stages read was not touched. Afterwards a ``make`` run with a shell that
executes only stamp updates listed no other recipe for the partition's views and GDS and the top's ECO.
