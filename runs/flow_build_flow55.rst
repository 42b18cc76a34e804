Run flow-55: sample path, band D sequencer and register port mends
===================================================================

The layout is that of ``make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--record RUN=flow-55`` in a fresh clone
whose ``build`` links to an empty cache folder. The command was started at b326d83 and restarted twice as the RTL
and the make options settled. Its last start, at ab49794 (03:53), made the partition from its detailed route and
the top from its floorplan on. The earlier stages come from the earlier starts, whose inputs are the same files:
the partition's RTL has not changed since release 1.0, and the top's RTL at 6b6637b, where the top was
synthesized, equals ab49794's. Both levels were routed by 06:05. At ab49794 the partition signed off, and the top failed one check, gate simulation
from random start 2 on its synthesized netlist (see below). The canceller's simulation checks were mended in
94960e6, and both sign-off runs were repeated at 94960e6 on the same build with ``signoff run ... --record``
(06:29 to 07:21): ``SIGNOFF PASS`` at both levels. Synthesis at 94960e6 gives both levels' netlists equal byte for
byte to the build's. The read-outs, acceptance checks and hand-off were then run at 94960e6 from the make targets
that ``make signoff`` calls, on the same build. The stricter antenna deck, the scan flush and the floorplan check
come from the make run at ab49794, and the pictures from ``make pictures-final picture-layout`` at ab49794 on the
same build.

The records of this run are ``runs/signoff_{sfc_band,top}_flow55.txt``, ``runs/flat_timing_flow55.txt``,
``runs/measure/layout_*_flow55.md``, ``runs/clock_*_flow55.md``, ``runs/ir/*_flow55.md`` with the maps,
``runs/acceptance/*_flow55.txt``, ``runs/antenna_strict_*_flow55.txt`` and ``runs/handoff_manifest_flow55.csv``.


What changed against release-1.0
--------------------------------

Four faults of the top's RTL were found against the specification after release 1.0. Each now has a test in the
design's bench that fails on the RTL of release 1.0 and passes on this run's.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause and fix
     - Test
   * - A relock-lengthened window dropped a sample in its window cycle 20 or 21 and sent zero as slot 7's sample
     - The sequencer took a sample only below window cycle 20 and counted the empty window at cycle 19. It now
       takes one up to cycle 21 and counts the empty window there. A sample at cycle 20 reaches the slot
       registers from the port register, and one at cycle 21 reaches the partition ports from the port register.
     - ``slip``: relocks whose sample comes at window cycle 20 or 21, and one at 22 (dropped, window empty)
   * - Every relock replaced the outputs of 17 slots with 0 on every lane
     - The output grid put the relock's extra ``p`` cycles where the input window was lengthened, 17 slots after
       the point where the partitions' outputs move. It now lengthens the gap before the slot of window
       ``8 g - 9``.
     - ``slip`` and ``relock_tone``: ``out_valid`` at each slot and every running lane nonzero in the 17 slots,
       at relocks of 1, 2, 3, 5, 10, 11, 13 and 19 cycles
   * - Band D's sequencer took ``pwr_d_good`` by two paths that disagreed: a short low pulse cleared the outputs
       without ``LOST``, a ``POWER_UP`` during a loss cleared ``LOST``, and a pulse of one or two cycles in step 1
       was taken as a loss
     - ``LOST``, the arming and the acceptance of a request now follow the loss reset's own output. The loss path
       arms two cycles into step 2, on the synchronizer's view of two more high samples, and a low view before
       that returns the sequencer to step 1 with ``pwr_d_en`` high. Once armed, the loss reset fires on the pin or
       on the synchronizer's low view.
     - ``bandd_cycle``: five short drops, pulses of one and two cycles in step 1, a ``POWER_UP`` swept across a
       fall, and single low samples at ``t + 3`` to ``t + 5``
   * - A core reset while an access's acknowledge crossed to ``reg_clk`` completed the access with cleared read
       data, and a write was lost
     - The core reset, through a reset synchronizer in ``reg_clk``, clears the acknowledge synchronizer, so the
       access stays busy and is served again after the integrator clear.
     - ``rst_reg``: 17 reset placements with an ``ID`` read and a ``MARGIN`` write at each

The canceller's checks of weight hazards and input timing judged its state at the first clock edge, before
the partition's reset stage had acted, whenever a simulation's reset started low without an edge. Gate simulation
from random starts fills every register, and start 2 failed on the top's synthesized netlist at 3.6 ns. An RTL
build with random starts shows the same on release 1.0's RTL (starts 1 to 3, 6 and 7 of 8), whose sign-off draw
passed by chance. The checks now wait for a clock edge that has seen the reset. They lie outside synthesis.

The first version of the band D mend armed the loss path on the pin alone. A single low sample at ``t + 3``
then reached the synchronizer's view only after the arming, where it was ignored, and the sequencer powered band
D up although the specification calls that fall a loss. The bench found it (``BANDD_STATUS`` 0x33 where the
model held 0x28), and commit 6b6637b added the view to the loss reset's input before this run's top was placed.

The partition's RTL did not change. Its netlist, LEF and Liberty views are equal byte for byte to release-1.0's
(checksums in ``runs/handoff_manifest_release10.csv``).


Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0 (fedb986)
     - flow-55 (layout ab49794, sign-off 94960e6)
   * - Partition sign-off
     - PASS under the release bars (30 checks), setup +0.067 ns, hold +0.049 ns
     - PASS (29 checks, record renewed), setup +0.067 ns, hold +0.049 ns
   * - Top placed / global route WNS (TNS)
     - -0.375 (-2.23) / -0.241 (-1.37) ns, no overflow
     - +0.226 (0) / -0.581 (-2.65) ns, no overflow
   * - Top routed setup before the ECO, flow's view
     - +0.141 ns
     - -0.372 ns (-1.688 ns on sign-off's extraction)
   * - Top ECO, cells changed in rounds 1 and 2
     - 378 and 3
     - 303 and 4
   * - Top sign-off
     - PASS under the release bars (31 checks), setup +0.070 ns, hold +0.013 ns
     - PASS (30 checks, record renewed), setup +0.104 ns, hold +0.033 ns
   * - Flat timing, worst of every mode and corner
     - setup +0.067 ns, hold +0.013 ns
     - setup +0.067 ns, hold +0.033 ns
   * - IR, top VDD / VDD_D / VSS, worst sum of both levels
     - 0.67% / 0.17% / 0.33%, 0.94%
     - 0.64% / 0.17% / 0.24%, 0.91%
   * - Power, partition / top
     - 61.7 / 294.2 mW
     - 61.7 / 293.4 mW
   * - Top's own cells, placed / final
     - 29,792 / 34,013
     - 30,111 / 34,171
   * - Clock spread at the slow corner, partition / top ``clk``
     - 0.670 / 0.859 ns
     - 0.670 / 0.775 ns
   * - Mutants by the design's bench, top
     - 96.7% and 80.0%
     - 96.7% and 80.0%
   * - Stricter antenna deck
     - no marker at either level
     - no marker at either level

Steps after the two sign-off runs, each with its result in the logs:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Scan flush of both levels, floorplan check and its case, power-intent check cases (ab49794)
     - scan shift PASS at both levels, floorplan check and its case as they should, UPF check cases as they should
   * - Stricter antenna deck on both GDS (ab49794)
     - strict_antenna PASS at both levels, no marker
   * - Flat timing and its three cases, layout figures, IR maps, congestion map, clock report and its case (94960e6)
     - flat timing in every mode and corner, its three cases failing as they should
   * - Acceptance (IR, band D four-state with its loss case, domain audit) and their cases (94960e6)
     - ACCEPTANCE IR PASS (worst sum 0.91% of 2%), FOURSTATE BANDD PASS (request and loss cases), audit PASS (65
       outputs, 84 inputs), cases failing as they should
   * - Hand-off, read back, and its cases (94960e6)
     - handoff-check PASS, slacks read back within 1 ps of sign-off; its six cases failing as they should

The hand-off manifest names the databases' commit ab49794 and was written at 94960e6 with ``runs/signoff.csv``
renewed but not yet committed, hence "94960e6-dirty".


Under the release bars
----------------------

``signoff run signoff/NAME.toml --release`` at f436413, whose RTL equals 94960e6's, on this layout:

.. list-table::
   :header-rows: 1

   * - Level
     - Result
   * - Partition
     - SIGNOFF PASS, 30 checks (mutants included), setup +0.067 ns, hold +0.049 ns
       (``runs/signoff_sfc_band_flow55_release.txt``)
   * - Top
     - SIGNOFF PASS, 31 checks (mutants included), setup +0.104 ns, hold +0.033 ns
       (``runs/signoff_top_flow55_release.txt``)


Not run or not checked
----------------------

- ``make signoff`` at 94960e6 was not run. Its stamps hash the RTL, so it would rebuild both layouts from
  synthesis; with equal netlists and the flow's fixed thread count the rebuild is expected to give the same
  databases, as flow-53, flow-54 and release-1.0 gave for the partition, but that was not shown here.
- The top's global-route WNS stays outside the aim of -0.36 ns (``runs/timing_top_closure.rst``).
- The partition's GDS differs in checksum from release-1.0's while its netlist, LEF and Liberty views are equal.
  The two GDS files were not compared shape by shape.
