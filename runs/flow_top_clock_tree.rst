Balanced clock tree of the top (flow-38 to flow-40)
===================================================

The top's clock tree is built by ``flow/retezat_sfc/clock_tree.tcl`` in the
CTS stage, on the placement of flow-28. A sg13g2_buf_16 beside the clk port
drives seven trunks: one for each column and one for the south strip, one for
each of the partition pins of bands A to C, and one for band D's clock gate,
whose output is carried up the west column to band D's pin. Trunks and spines
carry a sg13g2_buf_16 every 600 um, where a chain of them was fastest per
millimetre at the placement estimate (0.42 ns/mm, against 0.56 at 250 um).

Each side is cut into tiles of 300 um along its length. The gates and the
registers of a tile get a tree of their own, grouped by location in eights with
a sg13g2_buf_16 at each group's centre. A spine runs along the side from its
entry point and taps the tiles nearest to each of its buffers. The west column's
spine starts at the port, the south strip's at the middle of the strip, and the
east column's in the channel between bands B and C, which its trunk crosses
unbuffered, since no cell can stand over the partitions or in their channels.
Each clock gate drives a tree buffer beside it, unless it has at most three
registers within 150 um, and that buffer feeds a spine along the side to groups
of eight of its registers. The register port clock gets one tree from its port.

Balancing
---------

Once the tree stands, the script reads each register's slow-corner arrival at
the placement estimate and pads every early branch from the root down, so that
one chain serves a whole branch. A partition pin counts with its insertion
delay, which is read from the slow view as the mean of its shortest and longest
clock tree path (1.828 and 2.333 ns, so 2.080 ns). The target is the latest
register of each clock. Pads are sg13g2_dlygate4sd3_1 (0.59 ns) and sg13g2_buf_2
(0.10 ns) cells, and a single register is padded only when it is early by more
than 0.19 ns. Three rounds, each legalized, finish what rounding left.

You can read the result in ``reports/5_cts_balance.rpt``, which the script
writes. Note that ``5_cts_tree_clock.rpt`` counts the partition pins as sinks
without their insertion delay, so its minimum at the slow corner is a partition
pin. The balance report of flow-39::

  Slow corner, late arrivals at the placement estimate; 1438 pad cells, 1480 tree buffers
  clk      registers  6384  min 4.369  1% 4.403  mean 4.471  99% 4.561  max 4.602 ns
  reg_clk  registers    83  min 0.857  1% 0.857  mean 0.914  99% 0.979  max 0.979 ns
  u_band_a clk pin 2.369 ns, with insertion delay 4.449 ns
  u_band_b clk pin 2.393 ns, with insertion delay 4.473 ns
  u_band_c clk pin 2.480 ns, with insertion delay 4.560 ns
  u_band_d clk pin 2.414 ns, with insertion delay 4.494 ns

Cause of the old spread
-----------------------

The bottom-up tree of flow-31 had no balancing, and its slow-corner register
latency ran from 1.60 to 7.36 ns. Three things made up most of it. The trunk
from the port to the first root buffer took 3.12 ns through 18 short wire
buffers, a sg13g2_buf_1 and then sg13g2_buf_8 (``5_cts_setup.rpt`` of flow-31)::

     1    0.02    0.05    0.03    0.03 ^ clk (in)
     1    0.01    0.07    0.13    0.16 ^ wire7710/X (sg13g2_buf_1)
     1    0.24    0.13    0.21    1.31 ^ wire7702/X (sg13g2_buf_8)
     1    0.01    0.06    0.73    2.04 ^ wire7701/X (sg13g2_buf_8)
     1    0.01    0.03    0.13    3.12 ^ clkroot_0_2_1/X (sg13g2_buf_16)

The clock gates,
which are sg13g2_slgcp_1 cells, drove their trees from the centroid of their
registers, and some gates stand far from them: the 32 gates of
``u_estimator.u_sums.g_accumulator`` lie in the east column at y 460 to 565 um,
while their registers reach about y 2,065 um. The partitions' insertion delay was
not counted.

Results
-------

All figures are from the CTS stage at the placement estimate, slow corner for
setup and both corners for hold. Latencies are the spread of the top's clk
registers before repair. WNS and TNS include the scan_en paths, which exist
only in the flow's own mode. The functional figures leave those out and were
read in a separate session on the stage's database, which puts WNS and TNS
within 0.1 and 6 ns of the stage's own.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Latency, slow (ns)
     - Latency, fast (ns)
     - WNS / TNS (ns)
     - Functional WNS / TNS (ns)
     - Hold (ns)
     - Hold buffers
     - Cells
   * - flow-31
     - bottom up, unbalanced
     - 1.60 to 7.36
     -
     - -2.827 / -274.8
     - -1.18 / not read
     - +0.005
     -
     - 35,079
   * - flow-38
     - trunks, spines, pads
     - 3.52 (early) to 4.63
     - 1.58 to 2.80
     - -2.362 / -199.3
     - -0.72 / not read
     - +0.003
     - 828
     - 31,608
   * - flow-39
     - flow-38, with single registers padded and the gates' fanout limited
     - 4.37 to 4.60
     - 1.75 to 2.85
     - -2.452 / -212.4
     - -0.726 / -13.05
     - -0.016
     - 881
     - 32,074
   * - flow-40
     - flow-39, with long pads as meanders of tree buffers
     - 4.31 to 4.66
     - 2.16 to 2.93
     - -2.496 / -224.1
     - -0.997 / -20.99
     - -0.057
     - 1,231
     - 32,574

The fast-corner spread is from ``5_cts_tree_clock.rpt``, early minimum and late
maximum. In flow-38 the slow minimum is an early arrival too. flow-38 padded no
single register, and its later rounds took a delay cell for a register, which
added 11 pads.

flow-39 is the kept state. In a session that builds the same tree, the worst
register clock pin slew at the slow corner is 0.13 ns before repair, against
0.30 ns with the script of flow-38, where gates drove up to eight registers
themselves. The core reset's worst path (to ``u_reg_file.bandd_status``)
passes by 0.51 ns. The worst functional paths start at two registers in the
estimator's sums::

  u_estimator.u_sums.sum_q[43]$_DFF_P_/Q  u_estimator.u_sums.u_log.stage_fraction[1]$_DFF_PN0_/D   -0.73
  u_estimator.u_integrator.u3_power[29]$_DFF_P_/Q  u_estimator.u_sums.sum_q[42]$_DFF_P_/D       -0.65

Their launch and capture latencies differ by 0.31 ns with derates. The first
path carries a 0.78 ns hold buffer (``hold8141``, sg13g2_dlygate4sd3_1) right at
``sum_q[43]``'s output, which hold repair put there for a shorter path from the
same pin. Without it the path would meet.

flow-40 sent every pad longer than two stages out along its side and back as a
meander of sg13g2_buf_16 every 600 um, so that pads scale across corners like
the trunks. Before the stage ran, the fast-corner spread at the placement
estimate fell from 0.84 to 0.48 ns. But the slow corner overshot its target,
hold repair found 1,111 endpoints against 914 and the functional paths ended at
-1.00 ns, so the meanders were taken out again.

Hold
----

In a separate session that builds the flow-39 tree and reads the constraints
as the stage does, 657 endpoints missed hold before repair at the fast corner
and 173 at the slow one. At the fast corner they lie mostly inside the south
strip (141, and 53 on scan shift paths), inside the east column (86, and 121 on
scan shift paths), from partition outputs into the east column (130) and from
the strip into the SRAM's inputs (71). At the slow corner they are inside the
west column (100) and into the SRAM (73). Every trunk leaves the root at the
port, so paths between sides share almost no clock path. The early and late
derates of 5% then cost up to about 0.45 ns of hold at the slow corner, 10% of
the 4.5 ns latency.

What went unchecked
-------------------

- Every figure is at the placement estimate, where every clock wire counts 2.49
  ohm and 0.145 fF a micron. The east column's crossing, about 2.2 mm, then
  takes 0.95 ns with 2.3 ns of slew. By the LEF's 0.0145 ohm a square at 2 um
  width, TopMetal2 gives the whole crossing about 15 ohm, so routed there it
  should take a small part of that (an estimate, not run), and the east
  column's 2,231 registers will arrive early once routed. The tree must be balanced again on
  global-route parasitics, which the global-route stage does not do yet.
- Global routing, routing and sign-off were not run on this tree. The trunks
  and spines add clock wires in the columns, where flow-33 left its overflow.
- The typical corner's clock pin slew, which sign-off limits to 150 ps, was not
  read.
- The scan_en paths into the register port (-2.45 ns) count from the mean clk
  arrival, 4.2 ns, while the register port clock's registers sit at 0.9 ns.
  Sign-off's modes hold scan_en, so they do not count there.
