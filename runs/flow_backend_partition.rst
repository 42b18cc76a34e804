Clock tree, routing and views of the partition
==============================================

Run flow-19 took the partition from its placed database to a routed GDS and timing views. The placement
was built at commit e8f515b with ``SETUP_REPAIR=1``. The later stages ran at commit e29117e with
``make band-views band-final SETUP_REPAIR=1 NUM_CORES=8``, one database a stage: 5_cts, 5_grt, 5_route and
6_final. They took about 4 minutes for the clock tree, 8 for global routing with antenna repair and fill, 41
for detailed routing with one antenna round, 3 for the final stage, 1 for the GDS and 1.5 for the three views.

Slacks are at the slow corner for setup and the worse of both corners for hold, in the flow's own mode. The
final figures use the platform's OpenRCX rules (rcx_patterns.rules), which hold one nominal model, so the slow
and fast corners see the same wires. sign-off extracts its own corners.

==========================  ============  ============  ============  ============
figure                      place         cts           grt           final
==========================  ============  ============  ============  ============
WNS (ns)                    -0.032        -0.069        -0.252        +0.356
TNS (ns)                    -0.032        -0.816        -2.642        0.000
hold (ns)                   -0.676        +0.011        -0.024        -0.005
cells (no fill)             48,856        51,568        51,620        51,625
cell area (um2)             816,963       885,240       885,523       885,551
utilization                 53.5%         57.0%         57.0%         57.0%
parasitics                  placement     placement     global route  extracted
==========================  ============  ============  ============  ============

Clock tree
----------

The clock tree has 80 nets, the clock itself and 79 gated clocks, and the three memories' clock pins. The first
tree, built with the builder's own buffer choice, used sg13g2_buf_16 throughout. On the same placed database (in build/scratch,
4 threads each), four settings were compared:

=============================================  =========  ========  ========  ===========  ============
tree                                           skew (ns)  WNS (ns)  TNS (ns)  cell area    hold buffers
=============================================  =========  ========  ========  ===========  ============
sg13g2_buf_16, cluster 8                       0.831      -0.051    -0.718    929,849      777
as above with -balance_levels                  0.831      -0.051    -0.718    929,849      777
sg13g2_buf_16, cluster 8 within 100 um         0.716      -0.059    -0.693    911,068      696
sg13g2_buf_8 under a sg13g2_buf_16 root        0.654      -0.069    -0.816    885,240      635
=============================================  =========  ========  ========  ===========  ============

Skew is the slow-corner spread of register latency right after the tree. With sg13g2_buf_16 the tree held
1,688 of them (76,568 um2). The flow now builds with sg13g2_buf_8 below a sg13g2_buf_16 root, clusters of
eight within 100 um and buffers 100 um apart.

One gated net, u_canceller.spectrum_clk, came out of the builder with its root buffer driving 16 branch
buffers, because the H-tree's upper levels had no length and lost their buffers. The stage now splits any
clock net above the fanout of 8 by location::

  Clock tree: clknet_0_u_canceller.spectrum_clk split into 2 branches

After the tree the SDC is read again, so the port budgets count from the registers' mean arrival. Setup repair
then left 42 endpoints, the worst on the reset into the canceller's operand and update registers, and hold repair
inserted 635 buffers (the worst miss before repair was -0.93 ns into the weight memory's data pins).

Routing
-------

Global routing with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5 had no
overflow::

  Metal2          157817         87061           55.17%             0 /  0 /  0
  Metal3          276097        127167           46.06%             0 /  0 /  0
  Metal4          387966         64903           16.73%             0 /  0 /  0
  Metal5          469554         40799            8.69%             0 /  0 /  0

Antenna repair at global route added 52 diodes and 28 jumpers, and the rows were then filled with
sg13g2_fill_1 to sg13g2_fill_8, without decap cells. The detailed router ended its fifth pass with no marker.

The first detailed route stopped after it had finished: the routed wires broke the antenna rule on five nets
(cumulative via ratios of 201 to 350 against 200), and the diodes that repair_antennas inserted could not be
legalized, since fill occupied every free site::

  [INFO DPL-0035]  ANTENNA_53
  [ERROR DPL-0036] Detailed placement failed.

The stage now takes the fill out, repairs, fills again and routes the changed nets, for at most five rounds, and
keeps the database on a failure. The second run needed one round of 7 minutes and ended with no marker and no
antenna violation. A ratio margin of 30% at global route, added at the same time, changed nothing there (38
violations found in both runs).

Final timing
------------

With extracted parasitics setup is met by 0.356 ns. The worst paths leave the history memory's read data::

  u_history.u_ram/A_DOUT[0]  u_canceller.g_tap[1].reference_read_q[0]$_DFF_PN0_/D    0.36

Hold misses by 5 ps at three fast-corner endpoints, two of them the history memory's write data::

  u_history.u_ram/A_DIN[4] (RM_IHPSG13_1P_256x32_c2_bm_bist)    1.40    1.39    0.00 (VIOLATED)
  u_history.u_ram/A_DIN[5] (RM_IHPSG13_1P_256x32_c2_bm_bist)    1.40    1.39    0.00 (VIOLATED)
  smp_re_q[13]$_DFF_P_/D (sg13g2_sdfrbpq_1)    1.01    1.01    0.00 (VIOLATED)

The memory's clock runs through ten delay buffers that the builder added to balance the macro tree. A hold
margin above 0.03 ns at the tree stage, or a hold round on the extracted database, is the next step; neither
was run.

Register latency at the slow corner is 1.917 to 2.649 ns (skew 0.732 ns), and 0.873 to 1.190 ns at the fast
one. Two pins exceed the slow-corner slew limit by 0.02 ns (u_synthesis.pipe_re[12]$_DFF_P_/D and its driver).
Five nets exceed the fanout of 8 only through antenna diodes (fanout8464/X drives 8 cells and 10 diodes).
Power at the slow corner, with default activity, reads 140 mW (clock network 14.9 mW).

Views
-----

The views were written from 6_final.odb with the extracted parasitics and the propagated tree, one corner in a
session of its own, from the SDC without port drivers. The clock pin carries the tree's latency, which the top's
tree will balance against:

=======  ======================  ======================
corner   min_clock_tree_path     max_clock_tree_path
=======  ======================  ======================
slow     1.828 ns                2.333 ns
typ      1.208 ns                1.566 ns
fast     0.854 ns                1.068 ns
=======  ======================  ======================

The views use the nominal extraction at every corner. The LEF (151 pins, supplies on TopMetal1) comes from
write_abstract_lef with occupied layers bloated.

Sign-off
--------

``signoff run signoff/sfc_band.toml --out build/so_band -j 8 -D build=build`` judged this build in 51 minutes
and ended in ``SIGNOFF FAIL``. Its own figures were setup_slack_ns 0.038, hold_slack_ns -0.01485,
wire_length_um 2.3646e+06 and power_mw 57.643 on the bench's workload. Placement, grid,
macros, routing (no marker, open or short), antenna, LVS, IR, parasitics, corners, clocks, sdc, constrained,
exceptions, power, equiv and rtl passed. The misses that come from the layout:

==============  =========================================================================================
check           what failed
==============  =========================================================================================
slack           fast-corner hold in func and shift: -0.015 ns, 6 of 13,032 endpoints, into the history
                memory's write data (u_canceller.y_im[4] to u_history.u_ram/A_DIN[4])
electrical      slow-corner slew in func and shift: 13 pins over 2.507 ns, worst 2.820 ns at
                u_synthesis.pipe_re[12]$_DFF_P_/D, driven by _112066_
drc             68 markers of M1.b, all on the Metal1 rails beside the history memory's east edge and the
                weight memory's west edge
==============  =========================================================================================

The flow's own extraction is nominal, and saw hold at -0.005 ns and two slew misses. sign-off scales the same
rules by 1.12 and 0.88 for its slow and fast corners, which shows the margins that the flow needs: a hold
margin of about 0.06 ns at the tree stage, and a slew margin for repair_design before routing.

The M1.b markers lie 0.11 and 0.17 um from the memories' own Metal1, where the standard-cell rows in the 40 um
channels between the memories end on the site grid right at the memory's edge (1207.20 against the edge at
1207.15, and 1247.04 against 1247.15). The floorplan cuts rows with no horizontal halo (cut_rows
-halo_width_x 0), so the followpin rails run up to the memory. Cutting the rows with a horizontal halo of a
micron or more, or trimming the rails there, is the likely fix. Neither was tried, and the floorplan was not
changed in this run.

Setup holds at sign-off by 0.038 ns, against 0.356 ns with the flow's nominal extraction, so the slow
corner's larger RC takes most of the margin as well.

The other misses are not the layout's: structure lists 13 unread cfg_data inputs, bench, gatesim, coverage and
mutants fail on the closed_loop run that signoff/pending already lists, and record finds no row for sfc_band in
runs/signoff.csv.

For the top
-----------

The top runs the same stage scripts with its own settings in flow/retezat_sfc/settings.tcl: the same tree,
routing up to TopMetal2 with 0.15 taken off TopMetal1 and TopMetal2, and the same fill. Before global
routing, grt.tcl places an sg13g2_antennanp beside each partition input and beside each gate that a partition
drives, because the abstract has no antenna values. The views give the partition's clock pin its latency as
min_clock_tree_path and max_clock_tree_path arcs, which the tree builder counts as a macro sink's insertion
delay unless -no_insertion_delay is given. The top's GDS merges
build/sfc_band/6_final.gds. None of this has been run at the top yet.

Not run: the top's stages on these views, and a hold repair on extracted parasitics.
