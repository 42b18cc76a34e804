Run release-1.0: the release build
==================================

Commit fedb986, ``make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--release RUN=release-1.0`` in a fresh clone
whose ``build`` links to an empty cache folder. It ran in one piece in 166 minutes (15:39 to 18:25)
through both levels' flows, both sign-off runs under the release bars, the project's scripts, the read-outs, the
acceptance checks, the hand-off with its read-back and the stricter antenna check. Both levels end in
``SIGNOFF PASS``. The sign-off figures are compared with ``runs/signoff.csv``, which run flow-54 recorded
(``record`` passes at both levels).

The records of this run are ``runs/signoff_{sfc_band,top}_release10.txt``, ``runs/flat_timing_release10.txt``,
``runs/measure/layout_*_release10.md``, ``runs/clock_*_release10.md``, ``runs/ir/*_release10.md`` with the maps,
``runs/acceptance/*_release10.txt``, ``runs/antenna_strict_*_release10.txt`` and
``runs/handoff_manifest_release10.csv``, all written by ``scripts/record_run.py`` or ``make handoff-record``.


What changed against flow-53
----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Top-level signals route up to TopMetal1 (``flow/retezat_sfc/settings.tcl``)
     - Flow-53 failed drc on two TM2.bR markers, where signal wires on TopMetal2 ran within 5 um of the 16 um
       supply straps. The router has no rule for that space.
   * - Flat timing reads the constraints that the top's sign-off wrote, in its units
     - With the committed SDC the flat run's port budgets counted from a register inside band D, and flow-53
       read -0.024 ns of output hold at ``out_d_im[10]`` where sign-off passed.
   * - The GDS stamp depends on the LEFs and GDS that it hashes
     - See flow-54 below.

The partition is built from the same files as in flow-53, and its views are equal byte for byte.


Flow-54, the first attempt
--------------------------

Flow-54 was the same make run at commit 7e237e2 with ``SIGNOFF_FLAGS=--record`` (13:04 to 15:38). Both levels
passed sign-off, and ``signoff run --release`` passed at both levels on its build afterwards. The hand-off
check then failed::

    handoff-check: FAIL gds/retezat_sfc.gds: its source build/retezat_sfc/6_final.gds is not the file that sign-off read

With ``-j2``, make wrote the top's GDS stamp at the start of the run, while the partition's LEF and GDS, which
the stamp hashes, did not yet exist. When ``picture-layout`` asked for the top's GDS after sign-off, the stamp's
hash had changed and the GDS was streamed again from the same DEF, with a new checksum. Commit fedb986 makes the
stamp wait for those files. Flow-54 was not taken as the release, since its hand-off does not hold the GDS that
sign-off read. Its figures equal this run's (``runs/runs.csv``).


Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-53 (993ebcc)
     - release-1.0 (fedb986)
   * - Partition sign-off
     - PASS (29 checks), setup +0.067 ns, hold +0.049 ns
     - PASS under the release bars (30 checks), setup +0.067 ns, hold +0.049 ns
   * - Top placed / global route WNS (TNS)
     - -0.384 (-2.06) / -0.186 (-0.88) ns
     - -0.375 (-2.23) / -0.241 (-1.37) ns, no overflow
   * - Top routed setup before the ECO
     - +0.189 ns
     - +0.141 ns
   * - Top ECO, cells changed in rounds 1 and 2
     - 425 and 20
     - 378 and 3
   * - Top sign-off
     - FAIL on drc (2 TM2.bR markers), setup +0.089 ns, hold +0.025 ns
     - PASS under the release bars (31 checks), setup +0.070 ns, hold +0.013 ns
   * - Flat timing, worst of every mode and corner
     - setup +0.067 ns, hold -0.024 ns (committed SDC)
     - setup +0.067 ns, hold +0.013 ns (sign-off's constraints)
   * - IR, top VDD / VDD_D / VSS, worst sum of both levels
     - 0.67% / 0.17% / 0.33%, 0.94%
     - 0.67% / 0.17% / 0.33%, 0.94%
   * - Power, partition / top
     - 61.7 / 294.2 mW
     - 61.7 / 294.2 mW
   * - Top's own cells, final
     - 34,081
     - 34,013
   * - Clock spread at the slow corner, partition / top ``clk``
     - 0.670 / 0.852 ns
     - 0.670 / 0.859 ns
   * - Stricter antenna deck, top
     - 16 gate polygons at 200.2 to 201.6, under 220
     - no marker

Steps of ``make signoff`` after the two sign-off runs, each with its result in this run's log:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Scan flush of both levels, floorplan check and its case, power-intent check cases
     - scan shift PASS at both levels, floorplan check 0 misses and its case failing as it should, UPF check PASS and its cases
   * - Flat timing and its three cases, layout figures, IR maps, congestion map, pictures, clock report and its case
     - flat timing in every mode and corner, its three cases failing as they should, clock report case failing as it should
   * - Acceptance (IR, band D four-state with its loss case, domain audit) and their cases
     - ACCEPTANCE IR PASS (worst sum 0.94% of 2%), FOURSTATE BANDD PASS (request and loss cases), audit PASS (65 outputs, 84 inputs), cases failing as they should
   * - Hand-off, read back, and its cases
     - handoff-check PASS, slacks read back within 1 ps of sign-off; its six cases failing as they should
   * - Stricter antenna deck on both GDS
     - strict_antenna PASS, no marker at either level

The worktree was not clean when the hand-off wrote its manifest, because the run writes its pictures
(``runs/*_final.png``, ``runs/retezat_sfc_layout.png``, ``runs/retezat_sfc_congestion.png``) into the checkout.
Those pictures are committed from this run.

CI ran from a fresh clone with an empty HOME at e12f6e3, the release commit with the record script added, beside
the build at NUM_CORES=3: 27 of 27 in 38 minutes.
