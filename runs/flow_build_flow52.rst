Run flow-52: make signoff from an empty build folder
====================================================

Commit 8891174, ``make -k signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` in a clean worktree whose ``build``
links to an empty cache folder. It ran in one piece from 23:40 to 02:26 (165 minutes), through both levels'
flows, both sign-off runs, the project's scripts, the read-outs and the stricter antenna check.

What changed against flow-48 and flow-51
----------------------------------------

Commit 8891174 puts an ``sg13g2_antennanp`` beside each input port that is no clock source, inside each level,
before global routing (``flow/common/grt.tcl``): 83 in the partition and 180 in the top. The reason is the
stricter antenna deck's marker on flow-51's top GDS: the hold buffer behind band A's ``gain_val[5]`` read a
cumulative ratio of 247.3, since the top's diode for that pin stood 42 um from it and joined the net only
through Metal5. Placement and the clock trees are flow-48's and flow-51's; the partition changes from global
routing on, the top from its floorplan (new partition views).

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition sign-off
     - ``SIGNOFF PASS``, 28 checks (``runs/signoff_sfc_band_flow52.txt``): setup +0.083 ns, hold +0.046 ns
       (flow-48: +0.051, +0.047), IR 0.10%, 59.8 mW
   * - Top sign-off
     - ``SIGNOFF PASS``, 30 checks (``runs/signoff_top_flow52.txt``): setup +0.016 ns, hold +0.050 ns (flow-51:
       +0.047, +0.050), drc clean, IR VDD 0.61%, 285.5 mW
   * - Scan flush
     - PASS, partition 8 chains and top 20 chains
   * - Domain audit, four-state band D runs
     - PASS
   * - Flat timing
     - func at slow: setup -0.016 ns, hold +0.055 ns (``runs/flat_timing_flow52.txt``); see below
   * - Layout figures, IR maps
     - ``runs/measure/layout_*_flow52.md``, ``runs/ir/*_flow52.md`` and the maps in ``runs/ir/``
   * - Stricter antenna check
     - failed in the run: the deck wrote no report to the relative path that make gave it (partition deck ran
       541 s). Repaired in commit 20f01c2 (absolute paths) and run again on flow-52's GDS: partition, no gate
       marked; top at 14 threads, two gate polygons at 200.4 and 200.1 against the allowance of 220, PASS

The stage figures are in ``runs/runs.csv``. A trial build of the same commit at 5 threads (trial-port-diodes,
another folder, from flow-48's placement) gave the same final DEF of both levels as flow-52.

Flat timing in func mode at the slow corner
-------------------------------------------

Flat timing reads -0.016 ns on the path from the sequencer's ``run`` register through the input hold
``u_input.u_hold_west.g_bit[9]`` and the top's repeaters into band D's ``scan_in[7]``, whose input buffer
``input5772`` (``sg13g2_buf_1``) drives 0.29 pF to the chain head ``weight_held[22]/SCD`` at 1.85 ns of slew.
In flow-48 the ECO had put a ``sg13g2_buf_4`` behind that input buffer; in flow-52 it did not. Sign-off passes
both levels, timing the partition by its views. The path is the scan data input of the chain head, which the
flop selects only while ``scan_en`` is 1; in shift mode the same path has 14.039 ns of slack. This is a reading of
the cell and the constraints, not a proof, and no exception was written for it: it is listed as open.

The two antenna readings of the top
-----------------------------------

The deck at 5 threads on the trial's top GDS marked no gate; at 14 threads on flow-52's GDS it marked two gate
polygons at 200.4 and 200.1. Both GDS come from the same DEF. The cause was not found; the higher reading is the
one reported.
