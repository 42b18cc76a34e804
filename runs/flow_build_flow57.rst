Run flow-57: relocks in the first two grid frames, and the top's global-route timing
===================================================================================

The layout is that of ``make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS="--release --record" RUN=flow-57`` at
15c69f0, in a fresh clone whose ``build`` links to an empty cache folder (started 17:00). It built both levels to
GDS (the top's by 19:42), and ran the scan flush, the floorplan and power-intent cases and the stricter antenna
deck, which passed. Its sign-off step stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``, since ``--release`` and ``--record`` cannot be combined, so make
skipped the top's sign-off, the read-outs, the acceptance checks and the hand-off.

Sign-off was then run at the same commit on the same build, each run on its own:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/sfc_band.toml --release`` (own ``--out``)
     - SIGNOFF PASS, 30 checks, setup +0.067 ns, hold +0.049 ns (``runs/signoff_sfc_band_flow57_release.txt``)
   * - ``make signoff-band SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS, 29 checks (``runs/signoff_sfc_band_flow57.txt``)
   * - ``make signoff-top SIGNOFF_FLAGS=--record``
     - SIGNOFF FAIL, 29 of 30 checks passed: ``electrical`` finds one pin over its capacitance limit
       (``runs/signoff_top_flow57.txt``)

The top is therefore not signed off, and ``runs/signoff.csv`` keeps flow-55's figures. The read-outs, the
acceptance checks and the hand-off of flow-57 were not run.

What changed against flow-55
----------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause and fix
     - Test
   * - A relock at the end of grid frame 0 or 1 left every output slot on the old grid, and every lane read 0
       for the rest of the run
     - The output grid took a relock's offset only in the reload before the slot of window ``8 g - 9``, from an
       entry that the end of grid frame ``g`` writes. For ``g`` = 0 and 1 that slot does not exist: the output
       grid is still in its first wait, and the entry is overwritten by the end of grid frame ``g + 4`` before
       it is read. The output combiner then found no partition output six cycles before any slot. A relock
       that comes during the first wait now lengthens that wait by its ``p`` cycles, so every slot moves.
     - ``relock_tone``: relocks of 5, 13 and 7 cycles at the end of grid frames 0, 1 and 2, each from a core
       reset, with every ``out_valid`` from window 0 held to its cycle and lanes A to C nonzero from window 82
       on. On the RTL of e421d75 it fails for frames 0 and 1 (``out_valid`` of window 0 380 cycles after the
       old grid's window, 105 and 113 slots off, lanes at 0) and passes for frame 2.
   * - The top read -0.581 ns at global route (flow-55), against the aim of -0.36 ns
     - A ``sg13g2_nor3_1`` placed 450 um from its loads drove 0.10 pF at 2.04 ns of slew after placement, on a
       path with more slack than the placement's setup margin, so no repair touched it. The global route made
       that 0.15 pF and 2.84 ns, over the Liberty limit of 2.51 ns, and the global-route stage of the top
       repaired nothing. The top now repairs slew at placement and at the clock tree to half the Liberty
       limit (``design_slew_margin``), and repairs slew and timing on the global route's parasitics
       (``route_repair``), unless the first route leaves congested edges.
     - Trials from flow-56's floorplan, below; this run's figures in Results.

Trials of the top's stages from flow-56's floorplan (netlist of f436413) on flow-56's partition views, each in a
build folder of its own (``runs/runs.csv``, rows ``trial-grt-*``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Placed WNS
     - Global route WNS before / after repair
     - Electrical violations at global route
   * - flow-55 / flow-56
     - neither
     - +0.226 ns
     - -0.581 ns, no repair
     - 8 pins over the slew limit on the ``nor3_1`` net
   * - trial-grt-v1
     - slew margin 50%
     - +0.476 ns
     - -0.059 ns, no repair
     - 1 pin, a ``scan_en`` repeater's input at 2.70 ns
   * - trial-grt-v2
     - repair at global route
     - +0.226 ns
     - -0.581 / +0.015 ns
     - none
   * - trial-grt-v3
     - both (the settings of this run)
     - +0.476 ns
     - -0.059 / +0.121 ns, hold +0.033 ns
     - none

The layout of trial-grt-v3 was also routed in detail (4 threads): the first route ended with no violation, and
the run was stopped after the antenna repair's reroute ended with none as well, before its ECO.


Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-55 (layout ab49794, sign-off 94960e6)
     - flow-57 (15c69f0)
   * - Partition
     - SIGNOFF PASS, setup +0.067 ns, hold +0.049 ns
     - equal databases, netlist, LEF and Liberty views; SIGNOFF PASS, also under the release bars, with the
       same slacks
   * - Top placed / clock tree WNS
     - +0.226 / +0.114 ns
     - +0.423 / +0.224 ns
   * - Top global route WNS before / after its repair
     - -0.581 ns (TNS -2.651 ns), no repair
     - +0.048 / +0.048 ns, hold +0.030 ns, no overflow
   * - Top routed setup before the ECO, flow's view
     - -0.372 ns
     - +0.015 ns
   * - Top ECO, cells changed in rounds 1 and 2
     - 303 and 4
     - 306 and 3
   * - Top's own cells, placed / final
     - 30,111 / 34,171
     - 30,374 / 34,427
   * - Top sign-off
     - SIGNOFF PASS, setup +0.104 ns, hold +0.033 ns
     - SIGNOFF FAIL on one pin's capacitance; setup +0.059 ns, hold +0.036 ns, DRC and LVS clean, power
       293.3 mW, IR drop 0.68%
   * - Mutants by the design's bench, top
     - 96.7% and 80.0%
     - 96.7% and 80.0%, the same four survivors
   * - Stricter antenna deck
     - no marker at either level
     - no marker at either level

The failing pin is ``u_estimator.u_integrator.u_ram.u_ram/A_DOUT[7]``, which drives 66.27 fF at the slow corner
against its limit of 64 fF. Its net runs 235 um to one flop. The ECO buffers outputs over their limit in its own
view, on sign-off's extraction of the database before the round. In the first round's view this net read 61.7 fF,
so it was left. The second round buffered ``A_DOUT[22]`` beside it, and the reroute of that round lengthened
``A_DOUT[7]``'s wire to 63.6 fF. A mend, in which the ECO buffers the 64x64 memory's outputs from 57.6 fF (90% of
the limit), was tried on a copy of this run's routed top: its first round buffered 13 outputs where flow-57's
buffered 10, its second round buffered none, and on sign-off's extraction of the second round's database no pin
is over its capacitance or slew limit at the slow corner (worst memory output 56.4 fF, the ECO's view +0.062 ns
setup and +0.051 ns hold; ``trial-eco-cap`` in ``runs/runs.csv``). The mend is in the flow from 85c6836. It was
not carried to a final database or signed off, and a ``make signoff`` at 85c6836 rebuilds the top from its
floorplan, since the top's settings are an input of that stage.


Not run or not checked
----------------------

- The top of flow-57 is not signed off (one pin's capacitance, above).
- The read-outs (flat timing, layout figures, IR maps, congestion map, pictures, clock report), the acceptance
  checks and the hand-off of flow-57 were not run, because the top's sign-off did not pass. The documents' figures
  stay those of flow-55.
- The partition's GDS differs from flow-55's in its header dates only; the records were compared with the dates
  left out.
