Clock tree and global routing of the top (flow-28 to flow-33)
==============================================================

The top was placed again with the routed partition's views (flow-28, commit
4575ab4): -0.148 ns of setup, as with the estimated views. The partition's clock
pin carries its tree as clock-tree-path arcs, 1.83 to 2.33 ns at the slow corner.
The later stages ran with ``make top-final`` on that placement, each from the
database of the stage before.

Clock tree
----------

The tree builder's H-tree spans the whole 2,329 x 4,347 um core, but the top's
sinks lie only in the two columns and the south strip. Its branch points fall
over the partitions, where no buffer can stand, and long wires then reach the
sinks.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Latency, slow (ns)
     - After repair
   * - flow-28
     - builder, sg13g2_buf_8 every 100 um, balanced to the partitions
     - 9.96 (mean)
     - WNS -8.49 ns, 3,614 hold buffers
   * - flow-29
     - builder, sg13g2_buf_16 every 400 um, balanced to the partitions
     - 6.5 to 9.7 (41 delay buffers on the register tree)
     - WNS -6.41 ns
   * - flow-30
     - builder, no balance to the partitions, levels balanced
     - 2.9 to 6.4
     - stopped in hold repair on a protected band D net (ODB-0372)
   * - flow-31
     - bottom up by location (``flow/retezat_sfc/clock_tree.tcl``)
     - 1.6 to 7.4 before repair
     - functional WNS -1.18 ns, scan_en to the register port -2.83 ns

The bottom-up tree splits each clock net's sinks by location into groups of at
most eight, with a sg13g2_buf_16 at each group's centre, level by level, and
buffers clock wires every 250 um. Its skew before repair is larger, but its
short leaves let repair bring the functional paths to -1.18 ns. The worst are
the carrier sums' read of ``sum_q`` into the log unit and the limiter's carrier
select. The scan_en paths exist only in the flow's own mode, where scan_en is
left free; sign-off's modes hold it at 0 or 1.

Global routing
--------------

Over the partitions only TopMetal2 is free, so the columns and the south strip
carry every other wire. With the partition's adjustments (0.65 on Metal2, 0.5
on Metal3) global routing overflowed by 6,710 edges after 50 rounds (flow-32).
With 0.3 and 0.25 it left 7 edges, each over by one track, all in the east
column at 994 to 1008 um, where the carrier sums' logic reaches up beside band
A (flow-33)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          378228        144369           38.17%             0 /  1 /  1
  Metal3          480198        147481           30.71%             0 /  0 /  0
  Metal4          488564         97778           20.01%             0 /  1 /  6
  Metal5          578741         25442            4.40%             0 /  0 /  0
  TopMetal1        76375          4136            5.42%             0 /  0 /  0
  TopMetal2        36204             0            0.00%             0 /  0 /  0

  violation type: Vertical congestion
    comment: capacity:19 usage:20 overflow:1
    bbox = (2232.0000, 1000.8000) - (2239.2000, 1008.0000)

The stage now leaves up to 20 such edges to the detailed router and records
their count. A wider east column, or the carrier sums held in the south strip,
would remove them; neither was tried. Antenna repair at global route found 150
violations and inserted 166 jumpers and 14 diodes, and its incremental reroutes
took most of the stage.

Sign-off on the clock tree database
-----------------------------------

``signoff run signoff/retezat_sfc.toml -D final=5_cts`` with the checks that
need no routing passed size, equiv, rtl, structure, crossings, placement and
macros. Grid failed on 10,578 supply pins of the tree stage's repair cells,
which the stage did not connect (fixed since). The timing checks need routed
nets and did not run.

Antenna repair at global route (flow-34)
----------------------------------------

With up to 20 congested edges allowed, the initial route left 7. Antenna repair
then found 150 violations, inserted 166 jumpers and 14 diodes, and rerouted the
changed nets incrementally, which cannot leave congestion: after 70 minutes it
stopped::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

So the top has no global-route database yet. Removing the 7 edges (a wider east
column, or the carrier sums held in the south strip), or repairing antennas only
after detailed routing, as the partition does for its last round, are the next
steps. Neither was run.

Partition ECO (flow-35)
-----------------------

An ECO stage on the partition's routed database (on a side branch, not kept on
main) shortened the standard-cell rows beside the memories by 0.96 um with their
Metal1 rail ends cut back, for the 68 M1.b markers, and repaired slew with a 20%
margin and hold with 0.06 ns. The router ended with no marker and no antenna
violation, and hold read +0.060 ns. But repair_design split the fanout of
``u_canceller.update_select[0]``, which only its antenna diodes raised, over
sg13g2_buf_1 buffers while the changed nets had no parasitics, and the final
stage read -1.233 ns of setup. The stage is not in the flow. Sign-off did not
judge its result, so the M1.b fix is unconfirmed.

Routing without antenna repair at global route (flow-36)
--------------------------------------------------------

The top now leaves antenna repair to the detailed routing stage
(``grt_antenna_repair`` 0 in its settings). Flow-36 took the clock tree of
flow-31 through global routing (7 congested edges in the east column, as in
flow-33, 17 minutes on 8 threads) and detailed routing, which converged to no
marker after 80 minutes::

  [INFO DRT-0199]   Number of violations = 22495.     (initial pass, 19 minutes)
  [INFO DRT-0199]   Number of violations = 9030.      (first optimization)
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 05:01:54, elapsed time = 01:20:18

Antenna repair then stopped on a diode for a band D output net, which the flow
keeps free of buffers with dont_touch::

  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net bandd_est_data\[13\]

The route stage now lifts dont_touch around repair_antennas and restores it.
A diode is no buffer, and the domain audit accepts diodes on those nets (below).
Flow-36 was not routed again, since the next placement (flow-42) replaced it.

The congestion map of flow-36's global route is ``runs/retezat_sfc_congestion_flow36.png``
(``runs/flow_congestion_map.rst``). The east column is above 90% of its tracks
from the south strip up to band B, where the estimator's logic spills beside
the column's buses.

Checks on the clock tree netlist
--------------------------------

The netlist of flow-36's global-route database was run through two of the
project's checks ahead of the final netlist:

* The four-state band D run in Icarus lost bits of band A and 46 state bits
  went unknown. The kit's flop models have no delay, so behind a clock tree of
  zero-delay buffers a flop sampled a neighbour's new output in the same time
  step. The run now compiles a copy of the kit's models with a 50 ps delay on
  every flop and latch output (14 models). Band A to D then matched the model,
  and no state bit went unknown. The run on the synthesized netlist and its
  three failing cases behave as before.
* The same run reported ``scan_out`` unknown on chains 16, 17 and 19 for the
  whole run, since they ended on registers without a reset (estimator terms,
  an accumulator word and the held write data). The top's chains now end on
  the last flop with a reset in their order (``scan_end_on_reset``).
* The domain audit found one antenna diode beside each of band D's 65 output
  pins, placed at global route, and failed on them. A diode has no gate for a
  floating net to leak through, so the audit now lists diodes and accepts them;
  the bypassed-clamp case still fails.

Wider east column and balanced tree (flow-42)
---------------------------------------------

Flow-42 placed the top again with a 200 um east column (core 2,379 x 4,347 um),
chains ending on reset flops and the rebuffer chains of placement repair taken
out (122 buffers; the integrator update went from -0.54 to -0.26 ns on the
database with them removed and repaired again without buffering). Placement read
-0.364 ns, the integrator update and band D's sequencer count at -0.36 ns each.
The balanced tree of flow-41 then gave a mean slow latency of 4.14 ns, and
after repair the functional paths stood at -0.90 ns, the integrator update from
``leak_q`` launched on the south trunk and captured on the east trunk. The
trunks share only the root buffer, so the 5% derates apply to about 4 ns of
clock path on each side.

Routing, ECO and final stage (flow-42)
--------------------------------------

Global routing of flow-42 ended with no overflowing edge after six extra
iterations (the stage's summary counted 7 from a stale report of flow-36 that
had been copied into the build; the stage now deletes the report first).
Detailed routing took 50 minutes on 8 threads to no marker, and four antenna
rounds (205, 25, 4 and 1 diodes) left no violation.

The make rule of the ECO stage has sign-off extract the routed database first.
On flow-42 that extraction left 947 loaded nets without parasitics: the
balancing pass of the clock tree had given each pad buffer's output net the
buffer's own name (``clkpad_N``), and a net and an instance of one name do not
survive the netlist that sign-off reads. The 1,140 such nets of ``5_route.odb``
were renamed ``clkpad_N_net`` by a one-off script, which changes no geometry,
and ``flow/retezat_sfc/clock_tree.tcl`` now names them so itself. The ECO and
final stages then ran with ``make -o`` on every earlier stage, since the top's
settings had gained the ECO's margins.

The ECO on sign-off's extraction::

  ECO: 2095 rows shortened at 2095 memory edges in 4 channels, 2105 rail ends cut back, 982 cells to move
  ECO: slew round 1, 3 buffers
  [INFO RSZ-0046] Found 261 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 232 hold buffers.
  ECO: after repair, setup -1.669 ns (before -1.669), hold 0.050 ns

The rows it shortened end beside the partitions, which the stage treats like
the memories. Sign-off's drc judges whether that was needed; the top's rows
ended against the partitions with no halo. Hold at sign-off passes at every
corner after the ECO, and setup stays at -1.90 ns (``runs/signoff_top_flow42.rst``).
