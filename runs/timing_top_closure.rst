Top timing before the ECO (isolation estimator)
===============================================

Flow-52's top (commit 8891174) placed at -0.686 ns and read -0.840 ns (TNS -78.871 ns) at global route, -0.698 ns
routed, and reached sign-off only through the two ECO rounds (+0.016 ns). The goal of this work is a top that
places and global-routes within -0.36 ns at the slow corner, with the flow's derates and uncertainty, so that the
ECO only touches up. The trial runs below took the top from synthesis (or from the floorplan, for a settings
change) to global routing with ``make top-grt NUM_CORES=4`` in a scratch build folder on flow-52's partition views.
Placement slacks use ideal clocks and placement parasitics, global-route slacks propagated clocks and global-route
parasitics, both from the stage's own reports (``reports/4_place_*.rpt`` and ``reports/5_grt_*.rpt``). A rerun of
flow-52's top from its power grid database at 4 threads gave the same figures at placement and at global route as
flow-52 itself.


Cause
-----

Every one of flow-52's ten worst placed paths, and eight of its ten worst paths at global route, runs from the
integrator's ``u2_carrier`` into the carrier sums' ``previous``, the 32-way read of the accumulator. The index
registers (``u2_addr``, ``u2_carrier``, ``u2_residual``) stand in the south strip at the foot of the east column
(``u2_carrier`` at x 2105 to 2125 um, y 159 to 253 um in flow-52's placement), next to the integrator's memory and
the rest of stage u1. The placer spread the 32 accumulators (1,756 instances) up the east column between y = 1.06
and 3.06 mm, beside bands A to C, because the south strip is full. The index was decoded in the south strip and the
decoded selects then travelled 1.3 to 2 mm up the column to the read. One of the decode's gates was mapped in its
smallest size and drove the select's wire, which the placement estimate held short enough to leave alone. Lines of
the worst path in flow-52's ``5_grt_setup.rpt`` (the fanout trees between them left out)::

     2    0.01    0.08    0.36    3.52 ^ u_estimator.u_integrator.u2_carrier[1]$_DFFE_PN0N_/Q (sg13g2_sdfrbpq_2)
     4    0.04    0.15    0.23    3.75 ^ fanout6591/X (sg13g2_buf_2)
     3    0.12    0.12    0.22    3.97 ^ max_length6593/X (sg13g2_buf_8)
     1    0.12    1.64    1.40    7.40 v _30931_/Y (sg13g2_nand3b_1)
     3    0.23    0.19    0.63    8.03 v wire3834/X (sg13g2_buf_8)
     1    0.06    1.17    0.81    9.65 ^ _33166_/Y (sg13g2_a221oi_1)
     1    0.05    0.14    0.56   10.22 ^ wire3698/X (sg13g2_buf_4)
                  0.14    0.01   10.22 ^ u_estimator.u_sums.previous[11]$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
                                 -0.84   slack (VIOLATED)

The cause is distance with a weak driver on it, and not logic depth: the path holds 4 to 6 logic cells among
17 to 19. The same pattern, a gate of the smallest size on 0.07 to 0.16 pF at global route, on a net that
placement's estimate had held lighter, came up on every family that followed once the read was fixed: the
linear gain, the integrator's update and renormalization, the carrier map's read and the carriers' completion
flags. In trial-select-a, for example, the renormalization's worst path ended on a ``nand3_1`` driving 0.09 pF at
placement (-0.04 ns) and on one driving 0.12 pF at global route (-0.75 ns).

The tables give the worst ten paths of the clk group, with the cells between startpoint and endpoint (logic cells
without buffers and inverters in the second column), the longest net of the path (half perimeter in the stage's
database) and the largest fanout.

Flow-52 at placement (``4_place_setup.rpt``)::

    slack  startpoint                                     endpoint                             cells logic wire um fanout
    -0.69  u_integrator.u2_carrier[0]                     u_sums.previous[11]                     18     6    1590      8
    -0.61  u_integrator.u2_carrier[0]                     u_sums.previous[15]                     17     6    1590      6
    -0.60  u_integrator.u2_carrier[0]                     u_sums.previous[5]                      16     6    1590      6
    -0.59  u_integrator.u2_carrier[0]                     u_sums.previous[40]                     18     6    1590      6
    -0.58  u_integrator.u2_carrier[0]                     u_sums.previous[3]                      17     6    1590      6
    -0.55  u_integrator.u2_carrier[0]                     u_sums.previous[10]                     16     6    1590      5
    -0.51  u_integrator.u2_carrier[0]                     u_sums.previous[19]                     17     6    1590      6
    -0.50  u_integrator.u2_carrier[0]                     u_sums.previous[23]                     18     6    1590      6
    -0.37  u_integrator.u2_carrier[0]                     u_sums.previous[25]                     15     6    1590      5
    -0.35  u_integrator.u2_carrier[0]                     u_sums.previous[33]                     18     6    1590      8

Flow-52 at global route (``5_grt_setup.rpt``)::

    slack  startpoint                                     endpoint                             cells logic wire um fanout
    -0.84  u_integrator.u2_carrier[1]                     u_sums.previous[11]                     19     4    1277      8
    -0.77  u_integrator.u2_carrier[1]                     u_sums.previous[5]                      17     4    1277      8
    -0.75  u_integrator.u2_carrier[1]                     u_sums.previous[15]                     18     4    1277      8
    -0.75  u_integrator.u2_carrier[1]                     u_sums.previous[40]                     19     4    1277      8
    -0.74  u_integrator.u2_carrier[1]                     u_sums.previous[10]                     17     6     498      8
    -0.72  u_integrator.u2_carrier[1]                     u_sums.previous[19]                     18     4    1277      8
    -0.70  u_integrator.u2_carrier[1]                     u_sums.previous[3]                      18     4    1277      8
    -0.66  u_limiter.u_linear.octave_q[3]                 u_limiter.g_carrier[15].linear[2]       27    20     205      8
    -0.66  u_limiter.u_linear.octave_q[3]                 u_limiter.g_carrier[10].linear[2]       27    20     205      8
    -0.65  u_integrator.u2_carrier[1]                     u_sums.previous[23]                     19     4    1277      8


Changes
-------

RTL. None of the changes moves a result to another cycle: every new register loads in every cycle from the values
that load the register it stands for, and holds the decode of that register's value (or a function of it) from
reset on. The latency, the schedule of the integrator and the carrier sums, and what the ports and registers show
stay as the specification gives them.

* ``carrier_sums`` registers the read's select one-hot (``read_select``) from the index of stage u1
  (``read_index``, from ``power_integrator``) and reads the accumulator by AND-OR. The index registers of stage u2
  load from the same stage u1 values in every cycle, and ``read_select`` resets to the decode of their reset value
  (1), so ``read_select`` always equals ``1 << {u2_addr[5:4], u2_carrier, u2_residual}`` and the read returns the
  same word in the same cycle. The read is not split over two stages.
* ``power_integrator`` reads the carrier map at ``token2_addr``, which is ``u1_addr`` whenever the map is used
  (the residual half takes ``u2_carrier``), through one-hot band and subband selects (``token2_band``,
  ``token2_subband``) that load from ``token1_addr`` with ``token2_addr``. The map was read through ``u1_addr``
  and thus waited for ``token3_valid`` and its fanout tree.
* ``power_integrator`` chooses between the two expanded halves by AND-OR. With a multiplexer, synthesis shared the
  two shifters behind it, which put ``token3_valid`` back on the shifter's selects. A synthesis of
  the module alone to the end of coarse mapping gives 8 shift cells with the multiplexer and 9 with AND-OR.
* ``linear_gain`` registers the table's mantissa, the rounding shift and the rounding bit, which are functions of
  the octave alone, instead of the octave, and resets them to their values at octave 0. Its second stage holds only
  the rounding and the fanout to the 16 carriers.
* ``carrier_sums`` judges a band complete on its count before the closing cycle's step: 15 with a step, 16
  without. This equals the compare of the stepped count (the step never wraps, since it stops at 31).

Flow (``flow/retezat_sfc/settings.tcl``, placement): setup is repaired at placement to a margin of 1.0 ns
instead of 0.0. The global-route stage repairs nothing (``route_repair 0``), and global routing read some of the
estimator's paths up to 1.5 ns worse than placement (trial-select-f below), so the margin is spent at placement.
The repair does not reach it: trial-select-i places at +0.455 ns, and the clock tree stage, which repairs to 0.0,
leaves +0.367 ns. The placement's area grew by 0.3% against trial-select-h at 0.7 ns, and the stage ran about as
long.


Trial runs
----------

Each trial adds to the one before it unless the table says otherwise. Trial-select-a to -i ran in one scratch
build folder, trial-select-j in another. Cells and area are the stage's summary,
without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS / TNS (ns)
     - Global route WNS / TNS (ns)
     - Cells / area (um2) at global route
   * - flow-52
     - (before)
     - -0.686 / -6.486
     - -0.840 / -78.871
     - 34,097 / 774,166
   * - trial-select-a
     - registered one-hot read select, decoded in the integrator
     - -0.040 / -0.205
     - -0.748 / -82.707
     - 33,142 / 766,217
   * - trial-select-b
     - carrier map at ``token2_addr``
     - -0.076 / -0.219
     - -1.106 / -95.653
     - 33,077 / 766,640
   * - trial-select-c
     - setup margin 0.4 ns at placement
     - +0.132 / 0
     - -0.463 / -55.638
     - 33,109 / 767,326
   * - trial-select-d
     - select register moved into the carrier sums, AND-OR between the expanded halves
     - +0.140 / 0
     - -0.591 / -42.543
     - 33,330 / 762,026
   * - trial-select-e
     - linear gain's table ahead of its register; setup margin 0.7 ns
     - +0.336 / 0
     - -0.727 / -4.180
     - 33,213 / 763,901
   * - trial-select-f
     - completion flag on the count before the step
     - +0.382 / 0
     - -1.116 / -26.297
     - 33,538 / 768,984
   * - trial-select-g
     - as f, wires capped at 300 um instead of 500 (not kept)
     - -0.196 / -0.858
     - -0.389 / -11.378
     - 36,553 / 800,250
   * - trial-select-h
     - as f, carrier map through one-hot selects
     - +0.398 / 0
     - -0.384 / -1.926
     - 33,417 / 768,123
   * - trial-select-i
     - setup margin 1.0 ns (commits 9234267 and 2fb144f)
     - +0.455 / 0
     - +0.005 / 0
     - 33,478 / 770,416
   * - trial-select-j
     - as i, setup margin 1.2 ns (not kept)
     - +0.452 / 0
     - -0.207 / -0.207
     - 33,477 / 771,969

The register select alone (trial-select-a) took the read out of the worst placed paths. Its global route still
read -0.748 ns, on the integrator's renormalization (``u3_power`` into ``word_q``, a ``nand3_1`` on 0.12 pF),
the update (``g_select`` into ``u3_power``), the new select's own input (``token3_valid`` through the map's read)
and the linear gain, each between -0.55 and -0.75 ns. The placement repair had stopped at 0.0 ns on all of them.
Trial-select-b and -c differ only in the margin, which took the global route from -1.106 to -0.463 ns and the TNS
from -95.7 to -55.6 ns.

Trial-select-e left a single path at -0.727 ns, ``u3_valid`` into ``u_sums.complete[0]`` through a ``nor3_1``
on 0.15 pF (2.54 ns) and a ``nor4_1`` on 0.07 pF (1.45 ns). Its next path was at -0.31 ns. Trial-select-f removed
it, and its worst path moved to the select's input, a ``nand4_1`` at the end of the map's
read on 0.16 pF (2.35 ns, -1.12 ns). Trial-select-g capped the wires at 300 um: the estimator's paths were all
above -0.28 ns, but the reset and band D control wires, which span the column, fell to -0.39 ns in their repeater
chains, and the top grew by 3,000 cells. The cap stays at 500 um.

Trial-select-h read the map through one-hot selects and left one path beyond -0.36 ns, the select's input at
-0.384 ns, and 1.9 ns of TNS. Trial-select-i differs from it only in the margin. Trial-select-j, at 1.2 ns, took
trial-select-i's synthesized netlist from the floorplan to global routing with the stage scripts of an export of
commit 2fb144f, the margin alone changed, to see how far the result moves with the margin. It placed at
+0.452 ns and read -0.207 ns at global route on a single path, the select's input again (a ``nand2_2`` on
0.14 pF), with its next path at +0.20 ns. The margin stays at 1.0 ns.


Result
------

Trial-select-i, at commits 9234267 (RTL) and 2fb144f (settings), places at +0.455 ns and global-routes at
+0.005 ns with no negative slack and no overflowing edge (``5_grt_summary.txt``), against -0.686 and -0.840 ns
(TNS -78.871 ns) for flow-52. Hold at global route is -0.164 ns, where flow-52 read -0.194 ns before its
ECO. The clock tree's mean latency at the slow corner is 3.011 ns (flow-52: 2.955 ns).

Trial-select-i at placement (``4_place_setup.rpt``)::

    slack  startpoint                                     endpoint                             cells logic wire um fanout
     0.45  u_bandd_sequencer.pwr_d_en                     pwr_d_en                                10     0    1797      4
     0.64  u_bandd_sequencer.run                          u_bandd_sequencer.armed                 25     4    2062      7
     0.73  u_bandd_sequencer.run                          u_bandd_sequencer.pwr_d_en              25     4    2062      7
     0.76  u_integrator.u3_power[17]                      u_sums.sum_q[42]                        28    22     537      8
     0.76  u_integrator.u3_power[17]                      u_sums.sum_q[45]                        30    23     537      8
     0.76  u_integrator.u3_power[17]                      u_sums.sum_q[44]                        28    22     537      8
     0.86  u_integrator.u3_power[17]                      u_sums.sum_q[43]                        29    23     537      8
     0.86  u_integrator.u_ram.u_ram                       u_integrator.memory_q[5]                 2     1     356      1
     0.87  u_integrator.u3_power[17]                      u_sums.sum_q[38]                        29    23     537      8
     0.87  u_integrator.u3_power[17]                      u_sums.sum_q[39]                        29    23     537      8

Trial-select-i at global route (``5_grt_setup.rpt``)::

    slack  startpoint                                     endpoint                             cells logic wire um fanout
     0.00  u_sample_sequencer.grid_running                u_sums.previous[16]                     13     5     479      8
     0.04  u_sample_sequencer.grid_running                u_sums.previous[9]                      13     5     479      8
     0.09  u_integrator.u3_power[57]                      u_integrator.word_q[24]                 32    15     309      8
     0.11  u_integrator.token2_band[1]                    u_sums.read_select[0]                   14     8     444      8
     0.11  u_sample_sequencer.grid_running                u_sums.previous[8]                      14     5     479      8
     0.12  u_sample_sequencer.grid_running                u_sums.previous[2]                      13     5     479      8
     0.13  u_sample_sequencer.grid_running                u_sums.previous[15]                     14     5     479      8
     0.13  u_sample_sequencer.grid_running                u_sums.previous[21]                     14     5     479      8
     0.13  u_integrator.u3_power[17]                      u_sums.sum_q[45]                        30    23     537      8
     0.14  u_integrator.g_select[3].sample_shift_copy[0]  u_integrator.u3_power[57]               30    22     136      8

The read is still the closest family at global route: ``grid_running`` through ``window_close`` into ``previous``
at 0.00 to +0.13 ns and the select's input at +0.11 ns, followed by the renormalization (``word_q``) and the
accumulator add (``sum_q``).


Checks
------

Sign-off's design, bench, rtl and equiv checks (``signoff run signoff/retezat_sfc.toml --only
lock,design,bench,rtl,equiv -D build=... -D final=4_place`` on the trial builds, 2 or 4 jobs) pass on the RTL of
trial-select-h and -i: the bench passes 16 of 16 items with the figures of flow-52 (82 samples of latency, 20 cycles
a sample, band A at the requested gain at frame 2,130 and band C at 1,675, band B's highest gain 176 under its cap
of 242), the placed netlist equals the synthesized one and matches the RTL, both compared with ``scan_en`` at 0. The
same checks passed on the RTL of trial-select-e and -f. The RTL's comments were reworded after the trials, and the
checks were run again on the committed files.

A detailed route of trial-select-i (``flow/common/route.tcl`` at 4 threads) was stopped after its first iteration,
at 24,783 violations against flow-52's 23,197 after the same iteration, because it could not end in the time
available, so there is no routed slack for this RTL. Not run on this RTL and these settings: the ECO, the final
database and the rest of sign-off (slack at every corner on sign-off's extraction, gatesim, coverage, mutants,
clocks, electrical, DRC, LVS, IR), the four-state runs and the scan flush. The partition was not rebuilt, since none
of its files changed. The partition views were flow-52's.



Release build
-------------

Flow-54 and release-1.0 place the top at -0.375 ns (TNS -2.229 ns), 15 ps outside the target, and global-route it
at -0.241 ns. Routing alone reaches +0.141 ns before the ECO. Every placed path below -0.10 ns starts at band D's
sequencer register ``run``, which drives the holds on band D's inputs in the west column as well as the
sequencer's own next-state logic (``reports/4_place_worst.rpt``)::

    u_bandd_sequencer.run$_DFFE_PN0P_/Q (sfc_band) u_band_d/scan_in[5] (sfc_band)                           -0.38
    u_bandd_sequencer.run$_DFFE_PN0P_/Q (sg13g2_dfrbpq_1) u_bandd_sequencer.armed$_DFFE_PN0P_/D             -0.31
    u_bandd_sequencer.run$_DFFE_PN0P_/Q (sfc_band) u_band_d/scan_in[7] (sfc_band)                           -0.31
    u_bandd_sequencer.run$_DFFE_PN0P_/Q (sfc_band) u_band_d/scan_in[6] (sfc_band)                           -0.28
    u_bandd_sequencer.run$_DFFE_PN0P_/Q (sg13g2_dfrbpq_2) u_bandd_sequencer.pwr_d_en$_DFFE_PN0P_/D          -0.21
    u_bandd_sequencer.run$_DFFE_PN0P_/Q (sfc_band) u_band_d/scan_in[3] (sfc_band)                           -0.18
    u_bandd_sequencer.run$_DFFE_PN0P_/Q (sfc_band) u_band_d/scan_in[4] (sfc_band)                           -0.13
    u_bandd_sequencer.run$_DFFE_PN0P_/Q (sg13g2_dfrbpq_1) u_bandd_sequencer.stepping_down$_DFFE_PN0P_/D     -0.13

In trial-select-i the path from ``run`` to ``armed`` read +0.64 ns with 2,062 um of wire between two registers of
the sequencer. This reads as the sequencer's own loads hanging at the far end of the repeater chain that placement
builds for ``run`` along band D's west edge; the chain's topology was not traced. The estimator paths, the
subject of the three attempts above, lie above -0.10 ns. A copy of ``run`` for the holds would change the isolation
control that the power-intent check and the domain audit hold to one signal, so it was not tried under the RTL
freeze. The placed target stays open.


Flow-55
-------

Flow-55 (ab49794) places the top at +0.226 ns (TNS 0), inside the target. Its worst placed paths are now the
limiter's (``u_estimator.u_limiter.carrier[1]`` to ``e1_res_level[8]``, +0.23 ns), and no path from the band D
sequencer's ``run`` is among the report's worst (``reports/4_place_worst.rpt``). The sequencer's next-state logic
changed in this run with the mends of its loss handling; why the paths from ``run`` left the worst list was not
traced.

Global routing reads -0.581 ns (TNS -2.651 ns), outside the target, on four paths from
``u_estimator.u_integrator.u3_valid`` to ``u_sums.open_used[10:11]`` and ``used[10:11]``. On the worst of them a
``sg13g2_nor3_1`` drives 0.15 pF with a 2.84 ns slew, which the global-route repair left::

     6    0.16    0.81    0.64    4.72 v _21332_/Y (sg13g2_nand2_2)
     7    0.15    2.84    2.63    7.35 ^ _26147_/Y (sg13g2_nor3_1)
     2    0.12    1.60    2.27    9.62 v _26151_/Y (sg13g2_a21oi_1)
                                 -0.58   slack (VIOLATED)

Routing reads -0.372 ns in the flow's view and -1.688 ns on sign-off's extraction. The ECO's driver buffering (92
buffers) and setup repair take that to +0.085 ns in its view, and sign-off reads +0.104 ns. The global-route
target stays open for this run.


Flow-57
-------

The weak gate of flow-55 was a ``sg13g2_nor3_1`` that placement had left 450 um from four of its seven loads. After
placement it drove 0.10 pF at 2.04 ns of slew, under the Liberty limit of 2.51 ns, on a path with 1.10 ns of
slack, more than the setup margin, so neither repair touched it. The global route made the net 0.15 pF. The top
now repairs slew to half the Liberty limit at placement and at the clock tree (``design_slew_margin 50``), and
repairs slew and timing on the global route's parasitics (``route_repair 1``) when the first route leaves no
congested edge. The trials that chose these settings are in ``runs/flow_build_flow57.rst``.

Flow-57 (15c69f0) reads, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-55
     - flow-57
   * - Placement
     - +0.226 ns (TNS 0)
     - +0.423 ns (TNS 0)
   * - Clock tree
     - +0.114 ns
     - +0.224 ns
   * - Global route, before its repair
     - -0.581 ns (TNS -2.651 ns), 8 pins over the slew limit
     - +0.048 ns (TNS 0), 1 pin over the slew limit (a ``scan_en`` repeater's input, 2.70 ns)
   * - Global route, after its repair
     - no repair
     - +0.048 ns, hold +0.030 ns, no electrical violation (1 slew buffer, 24 hold buffers)

The worst path at global route runs from ``u_estimator.u_integrator.u3_power[17]`` to ``u_sums.sum_q[44]``. The
paths from ``u3_valid`` to ``u_sums.open_used`` and ``used`` are no longer among the report's worst
(``reports/5_grt_worst.rpt``).

Flow-58 (165a4cf), the signed-off layout of the current RTL, gives the same figures up to detailed routing as
flow-57, and sign-off reads setup +0.062 ns and hold +0.036 ns (``runs/flow_build_flow58.rst``).
