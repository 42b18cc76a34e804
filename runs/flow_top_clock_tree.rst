Balanced clock tree of the top (flow-38 to flow-41)
===================================================

The top's clock tree is built by ``flow/retezat_sfc/clock_tree.tcl`` in the
CTS stage, on the placement of flow-28. A sg13g2_buf_16 beside the clk port
drives seven trunks: one for each column and one for the south strip, one for
each of the partition pins of bands A to C, and one for band D's clock gate,
whose output is carried up the west column to band D's pin. Trunks carry a
sg13g2_buf_16 every 600 um, where a chain of them was fastest per millimetre at
the placement estimate (0.42 ns/mm, against 0.56 at 250 um).

Each side is cut into tiles of 300 um along its length. The gates and the
registers of a tile get a tree of their own, grouped by location in eights with
a sg13g2_buf_16 at each group's centre. A halving tree then feeds the tiles: it
splits the side about its entry point, and each half again about its middle,
with wires of equal length to both halves, until a half is 150 um long. The
west column is entered at the port, the south strip at its middle, and the east
column in the channel between bands B and C. The east column's trunk crosses
the partitions there unbuffered, since no cell can stand over them or in their
channels.

Each clock gate drives a tree buffer beside it, unless it has at most three
registers within 150 um. That buffer starts a spine along the side, with a
sg13g2_buf_16 every 600 um, which taps groups of eight of the gate's registers.
The register port clock gets one tree from its port.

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
pin. The balance report of flow-41::

  Slow corner, late arrivals at the placement estimate; 1364 pad cells, 1526 tree buffers
  clk      registers  6384  min 4.439  1% 4.503  mean 4.577  99% 4.669  max 4.736 ns
  reg_clk  registers    83  min 0.857  1% 0.857  mean 0.914  99% 0.979  max 0.979 ns
  u_band_a clk pin 2.468 ns, with insertion delay 4.548 ns
  u_band_b clk pin 2.565 ns, with insertion delay 4.646 ns
  u_band_c clk pin 2.565 ns, with insertion delay 4.645 ns
  u_band_d clk pin 2.529 ns, with insertion delay 4.609 ns

The latest registers sit behind the 32 clock gates of
``u_estimator.u_sums.g_accumulator``. These lie in the east column at y 460 to
565 um, while their registers reach about y 2,065 um, so the clock runs about
4.1 mm from the port to the gates and 1.5 mm back up the column. On the flow-39
tree before padding, the gates' clock pins arrive at 2.97 ns and their
registers 1.5 to 1.6 ns later.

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

The clock gates, which are sg13g2_slgcp_1 cells, drove their trees from the
centroid of their registers, so the accumulator gates' clocks went 1.5 mm up
the column and back. The partitions' insertion delay was not counted.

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
   * - flow-41
     - flow-39, with halving trees in place of the sides' spines
     - 4.44 to 4.74
     - 1.94 to 2.89
     - -2.545 / -218.4
     - -0.677 / -11.33
     - +0.017
     - 1,035
     - 32,196

The fast-corner spread is from ``5_cts_tree_clock.rpt``, early minimum and late
maximum. In flow-38 the slow minimum is an early arrival too. flow-38 padded no
single register, and its later rounds took a delay cell for a register, which
added 11 pads.

flow-41 is the kept state. It has the best functional slack and the only hold
result that is met, and its halving trees reach every tile of a side at the
same time by construction, where the spines relied on pads. In a session that
builds the same tree, the worst register clock pin slew at the slow corner is
0.10 ns before repair, against 0.30 ns with the script of flow-38, where gates
drove up to eight registers themselves. The core reset's worst path (to
``u_reg_file.bandd_status``) passes by 0.55 ns. The worst functional paths start
at two registers in the estimator's sums::

  u_estimator.u_sums.sum_q[43]$_DFF_P_/Q  u_estimator.u_sums.u_log.stage_fraction[4]$_DFF_PN0_/D  -0.68
  u_estimator.u_integrator.u3_power[29]$_DFF_P_/Q  u_estimator.u_sums.sum_q[42]$_DFF_P_/D     -0.48

The first path carries a 0.78 ns hold buffer (``hold8148``,
sg13g2_dlygate4sd3_1) right at ``sum_q[43]``'s output. Hold repair put it there
for the inputs of ``g_accumulator[24]`` and ``[28]``, whose gated clocks arrive
late at the fast corner, and the log unit's path is delayed with them. flow-39
shows the same buffer on the same pin.

flow-40 sent every pad longer than two stages out along its side and back as a
meander of sg13g2_buf_16 every 600 um, so that pads scale across corners like
the trunks. Before the stage ran, the fast-corner spread at the placement
estimate fell from 0.84 to 0.48 ns. But the slow corner overshot its target,
hold repair found 1,111 endpoints against 914 and the functional paths ended at
-1.00 ns, so the meanders were taken out again.

Hold
----

In a separate session that builds the flow-41 tree and reads the constraints as
the stage does, 619 endpoints missed hold before repair at the fast corner and
191 at the slow one (657 and 173 on the flow-39 tree).

.. list-table::
   :header-rows: 1

   * - From, to
     - Fast corner
     - Slow corner
   * - inside the south strip
     - 78, and 34 on scan shift paths
     - 1
   * - inside the east column
     - 89, and 100 on scan shift paths
     - 7
   * - partition outputs into the east column
     - 196
     -
   * - south strip into the east column
     - 31
     - 2
   * - south strip into the SRAM's inputs
     - 72
     - 70
   * - inside the west column
     -
     - 111
   * - others
     - 19
     -

Every trunk leaves the root at the port, so paths between sides share almost no
clock path. The early and late derates of 5% then cost up to about 0.45 ns of
hold at the slow corner, 10% of the 4.5 ns latency. At the fast corner the east
column's trunk, whose crossing is mostly wire, scales less than the pads of the
other sides, so the east column arrives late there.

What went unchecked
-------------------

- Every figure is at the placement estimate, where every clock wire counts 2.49
  ohm and 0.145 fF a micron. The east column's crossing, about 2.2 mm, then
  takes 0.95 ns with 2.3 ns of slew. By the LEF's 0.0145 ohm a square at 2 um
  width, TopMetal2 gives the whole crossing about 15 ohm, so routed there it
  should take a small part of that (an estimate, not run), and the east
  column's 2,231 registers will arrive early once routed. The tree must be
  balanced again on global-route parasitics, which the global-route stage does
  not do yet.
- Global routing, routing and sign-off were not run on this tree. The trunks
  and halving trees add clock wires in the columns, where flow-33 left its
  overflow.
- The typical corner's clock pin slew, which sign-off limits to 150 ps, was read
  only at the placement estimate, in a session on the flow-41 database with the
  typical libraries alone: at most 0.116 ns (``u_band_b/clk``).
- The scan_en paths into the register port (-2.55 ns) count from the mean clk
  arrival, 4.3 ns, while the register port clock's registers sit at 0.9 ns.
  Sign-off's modes hold scan_en, so they do not count there.
- The database in the build folder is that of flow-41. The script was tidied
  afterwards (commit 561c67a), and a session with it built the same tree and the
  same balance report. The stage stamps were refreshed directly with
  ``flow/stamp.sh`` after the clock tree settings changed, instead of rebuilding
  from the floorplan.
