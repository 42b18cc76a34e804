Retezat-SFC release 1.0
=======================

Release 1.0 is commit fedb986, built as run release-1.0: ``make -j2 -k signoff NUM_CORES=7
SIGNOFF_FLAGS=--release RUN=release-1.0`` in a fresh clone with an empty build folder, in one piece. Sign-off ran
under the release bars (``signoff run --release``) at both levels inside that make run, and both levels end in
``SIGNOFF PASS``. The run record is ``runs/flow_build_release10.rst``.


Contents
--------

The block ``retezat_sfc`` holds four copies of the hardened partition ``sfc_band`` (bands A to D), the isolation
estimator with its 64x64 memory, the register port and register file, band D's power sequencer with its clamps
and holds, and 20 scan chains. Band D is on its own supply (VDD_D), switched by the board.

``make handoff`` writes the views of both levels into ``build/handoff/`` and reads each one back. The manifest
of this run, with each file's size, checksum, source database, run and commit, is
``runs/handoff_manifest_release10.csv``.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
   * - GDS, LEF abstract
     - both
   * - Liberty at the slow, typical and fast corners
     - both
   * - Verilog netlist
     - both, and the top with the partition as a module
   * - SPEF from sign-off's extraction at each corner
     - both
   * - SDC of the modes ``func``, ``bandd_off`` and ``shift``
     - both
   * - UPF, IR maps, domain audit report
     - top

How to place and join the block is in ``doc/integration.rst``. The ports and registers are in
``doc/interface.rst``.


Figures
-------

Every figure below comes from run release-1.0. Slacks are sign-off's, at the worst mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Partition
     - Top
   * - Sign-off
     - ``SIGNOFF PASS`` under the release bars
     - PASS, 30 checks
     - PASS, 31 checks
   * - Setup slack
     - met, at least +0.05 ns
     - +0.067 ns
     - +0.070 ns
   * - Hold slack
     - met
     - +0.049 ns
     - +0.013 ns
   * - Flat timing, every mode and corner
     - met
     - \-
     - setup +0.067 ns, hold +0.013 ns
   * - Latency, throughput
     - at most 84 samples, 20 cycles a sample
     - 82 samples, 20.00 cycles
     - 82 samples, 20.00 cycles
   * - Die area
     - 2,040,000 and 10,500,000 um2 at most
     - 2,027,875 um2
     - 10,482,264 um2
   * - Cells, no fill or decap
     - \-
     - 51,792
     - 34,013 of the top's own
   * - Power over the workload's noise window
     - \-
     - 61.7 mW
     - 294.2 mW
   * - Static IR drop
     - 2% at 1.25 times peak power
     - 0.08%
     - VDD 0.67%, VDD_D 0.17%, VSS 0.33%; worst sum of both levels 0.94%
   * - Mutants caught by the design's own bench
     - 85% and 70%
     - 96.7% and 95.0%
     - 96.7% and 80.0%
   * - Clock spread at the slow corner
     - about 0.3 ns
     - 0.670 ns
     - 0.859 ns
   * - Stricter antenna deck
     - ratio 220 at most
     - no marker
     - no marker

The acceptance checks pass on this run: static IR with the noise-window power and the 1.25 factor, the
four-state power cycle of band D on the final top netlist with its loss case, and the domain audit (65 outputs
through clamps, 84 inputs held). The power-intent check passes on the UPF, the routed netlist and the DEF, and
every hand-off view loads back, with the top timed on the partition's hand-off views within 1 ps of sign-off.


What stays open
---------------

- The clock spread is above the 0.3 ns aim at both levels. Its causes are given with figures in
  ``runs/clock_trees_flow52.rst``, where the 5% derates alone make 0.21 ns in the partition and 0.28 ns at the
  top.
- The top's placed WNS is -0.375 ns, 15 ps outside -0.36 ns, on the band D sequencer's ``run`` into band D's
  upper scan inputs. Global route reads -0.241 ns and routing +0.141 ns before the ECO, which changes 378 and 3
  cells.
- Mutant survivors at the top (4, 20, 94, 102 and 107) keep the readings in ``runs/mutant_survivors.rst``.
  Partition 13 and 109 and top 95 are caught only by the extra bench, which does not count at a release.
- No tool here reads the UPF. The project's power-intent check stands in for it.
- The cell counts are 2.7 times the first estimates of 18,000 and 11,000 cells (``doc/specification.rst``).
