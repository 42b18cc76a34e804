Sign-off of the top of flow-45
==============================

Three top databases of flow-45 were judged by ``signoff run`` (signoff 1.6d), each run with its own ``--out``:

* **Final stage after the second ECO** (the flow's ``6_final`` from here on; the ECO of commit f17f1b5, which
  repairs setup by sizing after buffering slow drivers): one full run with ``--record``, at commit bd96c94. See the
  first part.
* **Final stage on the routed database, without the ECO** (scratch build, not the flow's product). The final stage
  (``flow/common/final.tcl`` with its input stage set to ``5_route``: fill, extraction, DEF, netlist) and the GDS
  (the make rule's KLayout stream-out) ran in a scratch folder beside the build, with the partition of flow-44,
  commit b38b1fb. This gives the routed top of flow-45 a GDS and a full sign-off run while its ECO was routing.
  Setup, hold and the electrical misses are those that the ECO repairs.
* **Final stage after the first ECO** (commit b6cf89c, replaced by the second ECO's): ``--only`` runs, one for drc
  and one for the other checks of the layout (bench, coverage, mutants and rtl judge the RTL, which did not
  change, and were left out). See the last part.

Full run on the final stage after the second ECO
------------------------------------------------

``make signoff-top SIGNOFF_FLAGS=--record NUM_CORES=9``, that is ``signoff run signoff/retezat_sfc.toml -D build=build
--out build/signoff/retezat_sfc -j 9 --record``, at commit bd96c94, 3,741 s (drc the longest), after the partition's
own full run with ``--record`` (``make signoff-band``, SIGNOFF OPEN on its ``sdc`` item alone, 27 checks passing,
figures equal to its run of flow-44)::

  PASS  lock, size, design, placement, structure, grid, antenna, equiv, bench, crossings, parasitics, electrical,
        corners, coverage, macros, exceptions, clocks, constrained, sdc, routing, gatesim (24 of 24), power, rtl,
        ir, lvs, mutants, drc, goals
  OPEN  slack        61 of 63 items passed
          setup/func/slow: -0.46127 ns, u_estimator.u_integrator.leak_q[2] to u3_power[49]; 62 of 13723 endpoints
          miss, by 12.24 ns in all
          setup/bandd_off/slow: -0.46127 ns, the same path; 62 of 13550 endpoints miss
  OPEN  levels       0 of 1 items passed (the partition's run is OPEN on its rst_n budget)
  FAIL  record       0 of 1 items passed: nothing fails under the pending row retezat_sfc:record: remove the row
        (20 figures were written to runs/signoff.csv)
  SIGNOFF FAIL retezat_sfc (not signed off): 28 passed; failed: record; open: slack, levels

The only failed item is the pending row that asked for this run; it was removed, so the same run now ends in
SIGNOFF OPEN on slack and levels. Figures of the run (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, slow corner, func and bandd_off
     - -0.461 ns (first ECO: -2.922; no ECO: -1.999)
   * - setup, typical and fast corners
     - +1.549 and +2.138 ns in func
   * - hold, worst corner
     - +0.029 ns (fast corner, shift), +0.075 ns at the slow corner
   * - electrical (slew, capacitance, fanout)
     - every item passes
   * - drc
     - no marker (the partitions and the memory are black boxes; the partition's own run passes drc)
   * - power
     - 283.6 mW, of which 241.9 mW in the macros (each partition at 59.51 mW of its own run)
   * - IR drop
     - VDD 7.46 mV (0.62%), VDD_D 1.96 mV (0.16%), VSS 3.81 mV (0.32%), against 1%
   * - clocks
     - clk arrival 3.62 ns at the slow corner, skew 0.82 ns, port skew 0.45 ns, clock slew 133 ps
   * - coverage, mutants
     - 98.9% of lines, 96.8% of branches; 93.3% of all mutants and 80.0% of control mutants caught
   * - cells, area
     - 34,027 placed cells of 779,942 um2; 86.1% of the core with the macros; 3.10 m of wire

The worst path starts at ``leak_q[2]`` (the registered leak setting), whose output drives 126 fF and a fanout tree
of six cells (``buf_1``, ``buf_2``, ``inv_2``, ``buf_4``, ``buf_2``) for 2.0 ns before the first gate of the leak
shift ``u2_power >> leak_q``; then the carry-save adder and the 12-bit carry-select blocks into ``u3_power[49]``, 38
cells on short wires. The 62 failing endpoints are all ``u3_power`` bits of the integrator. The ECO's own view read
-0.189 ns on the same path with placement estimates on the nets it changed.

The project's own checks on this database (``make signoff-scripts NUM_CORES=4``, 16 minutes, and the flat timing and
IR maps from this run's netlist, extraction and IR results):

* scan flush of the partition's 8 chains (6,375 scan flops) and of all 20 chains of the top over the final partition
  (32,081 scan flops): PASS;
* domain audit of the final netlist: PASS;
* four-state band D runs on the final netlist, power-down on request and supply loss: PASS in both cases;
* layout figures (``runs/measure/layout_retezat_sfc_flow45.md``);
* flat timing across the hierarchy (``runs/flat_timing_flow45.txt``): setup -0.461 ns on the same path as
  sign-off's, +0.161 ns of setup and +0.05 ns of hold on the register paths inside the partitions; output hold
  -0.372 ns into ``out_d_re[15]``, 0.47 ns below sign-off's figure by the reference register of the port budgets
  (``tests/flat_timing/README.md``);
* IR maps (``runs/ir/``);
* a stricter copy of the kit's antenna deck (``signoff help closing``), which sign-off does not run, on the top's
  GDS: it marks the same two gates inside the partition as on the partition's own GDS (cumulative ratios 217.8 and
  204.5 against 200, at (373.5, 880.5) and (51.2, 832.2) um in the partition) and nothing in the top's own wiring.

Full run on the final stage without the ECO
-------------------------------------------

``signoff run signoff/retezat_sfc.toml -D build=<scratch> --out <scratch>/out -j 6``, 3,389 s (drc the longest)::

  PASS  lock, design, size, placement, structure, antenna, crossings, grid, equiv, bench, macros, parasitics,
        corners, coverage, routing, exceptions, constrained, clocks, sdc, power, ir, lvs, rtl, mutants, goals
  OPEN  electrical   22 of 28 items passed
          slew/*/slow: 9 pins over; worst _19275_/B1 3.013 ns (at most 2.507)
          capacitance/*/slow: 2 pins over; worst u_estimator.u_integrator.u_ram.u_ram/A_DOUT[21] 68.49 fF (at most 64)
  OPEN  slack        51 of 63 items passed
          setup/func/slow: -1.9989 ns, u_estimator.u_integrator.u3_power[57] to word_q[2]; 341 of 13723 endpoints miss
          output_setup/func/slow: -0.021613 ns, u_bandd_sequencer.pwr_d_en to pwr_d_en
          hold/func/slow: -0.36424 ns, in_a_re[0] to u_input.port_re[0]; 38 of 13258 endpoints miss
  FAIL  gatesim      24 of 25 items passed
          fail pending/*: nothing fails under the pending row retezat_sfc:gatesim: remove the row
  FAIL  drc          3 of 4 items passed
          fail rule/M1.b: 8 of 'M1.b: Min. Metal1 space or notch: 0.18um' at (1402.59, 377.92) and 7 more
          note: black boxes, not checked inside: sfc_band (passed in the partition's run), RM_IHPSG13_1P_64x64_c2_bm_bist
  OPEN  levels       0 of 1 items passed (the partition's run is OPEN on its rst_n budget)
  ERROR record       runs/signoff.csv has no row for retezat_sfc
  power 283.41 mW; IR passes (VDD 0.62%, as on the routed database); LVS passes with the partitions and the memory
  as black boxes; mutants 2 of 2 items (survivors in the run log: 3, 19, 94, 95, 102, 107)

So the final netlist of flow-45 passes all 12 gate-level runs from seed1 to seed3 and all ones, LVS and every
structural check pass, and the DRC misses are the eight M1.b markers at the west edge of the 64x64 memory
(x = 1402.59 um), where the rows end beside the memory: the ECO cuts exactly those rows back (``flow/common/eco.tcl``),
so a final stage without it shows them. The ``record`` item asks for a run with ``--record`` on the flow's final
database.

Checks of the final database after the first ECO
------------------------------------------------

``signoff run signoff/retezat_sfc.toml -D build=build --out build/signoff/retezat_sfc --only lock,design,size,placement,
structure,antenna,crossings,grid,equiv,macros,parasitics,electrical,slack,corners,routing,gatesim,exceptions,
constrained,clocks,sdc,power,ir,lvs,levels,goals -j 8`` and ``--only drc -j 3`` with its own ``--out``, commit b6cf89c::

  PASS  lock, design, size, placement, structure, antenna, grid, equiv, crossings, macros, parasitics, corners,
        exceptions, clocks, constrained, sdc, gatesim (24 of 24), routing, power (283.72 mW), ir, lvs
  FAIL  electrical   28 of 29 items passed
          fail pending/*: nothing fails under the pending row retezat_sfc:electrical: remove the row
  OPEN  slack        61 of 63 items passed
          setup/func/slow: -2.9224 ns, u_estimator.u_integrator.u3_power[57] to word_q[23]; 285 of 13723 endpoints miss,
          by 117.5 ns in all
          setup/bandd_off/slow: -2.9224 ns; 268 of 13550 endpoints miss, by 93.17 ns in all
  OPEN  levels       0 of 1 items passed (the partition's run is OPEN on its rst_n budget)
  ERROR goals        0 of 2 items passed: this run measured no bench figure, since bench was left out (the full
        run without the ECO passes goals)
  hold slack +0.0055 ns at the worst corner; IR: VDD 7.48 mV (0.62%), VDD_D 1.96 mV, VSS 3.81 mV
  (``runs/ir/retezat_sfc_*.png``, ``make ir-maps IR_LEVEL=retezat_sfc``)

The first drc run (``--only drc``) was stopped with the working session before it ended. Run again on the same GDS
(``--only drc -j 3`` with its own ``--out``, 3,124 s), drc passed 3 of its 4 items: no marker, the M1.b markers of
the final stage without the ECO gone with the cut rows, and the only failure was the pending row
``retezat_sfc:drc`` that nothing failed under any more, which was then removed (commit bd96c94).

The project's own checks on the final database after the ECO (commit b6cf89c):

* domain audit of the final netlist (``make domain-audit AUDIT_ODB=build/retezat_sfc/6_final.odb``): PASS, 65 output
  and 84 input pins of ``u_band_d`` checked;
* scan flush of all 20 chains of the final top over the final partition of flow-44 (``make scan-shift-top``): PASS;
* four-state band D runs on the final netlist, power-down on request and supply loss (``make fourstate-bandd
  NETLIST=build/retezat_sfc/6_final.v``): PASS in both cases;
* layout figures (``make measure-layout``, ``runs/measure/layout_retezat_sfc_flow45.md``): 34,240 cells of
  781,662 um2, 35.3% of the core outside the macros, channels of 20 um, clk latency 3.09 to 4.28 ns at the slow
  corner;
* IR maps (``make ir-maps IR_LEVEL=retezat_sfc IR_RUN=build/signoff/retezat_sfc``, ``runs/ir/``);
* flat timing across the hierarchy from both levels' sign-off netlists and extraction (``make flat-timing``):
  ``runs/flat_timing_flow45.txt``. Setup agrees with sign-off (-2.922 ns, same path); inside the partitions the
  register paths keep +0.161 ns of setup and +0.05 ns of hold. Flat timing reads hold -0.372 ns at the slow corner
  from ``u_output.g_lane[3].port_re[15]`` to the output ``out_d_re[15]``, which sign-off's hold check of the same
  database passes (worst +0.0055 ns). Traced later: flat timing takes a register inside band D 0.47 ns later as the
  reference of the port budgets (``tests/flat_timing/README.md``, Notes); the path's arrival is the same in both.

The ECO repaired every hold, slew and load miss: hold passes at every corner in every mode, and the electrical
row was removed. Its setup repair made the worst path worse. In its own view, on sign-off's extraction of the
route with placement estimates on the nets it changed, it read -0.479 ns; routed, the worst path runs through two
chains of 17 and 25 ``sg13g2_buf_1`` (``rebuffer9561`` to ``rebuffer9577`` and ``rebuffer9491`` to
``rebuffer9515``) between the integrator's comparison gates, 2.1 and 4.1 ns of the 9.3 ns from ``u3_power[57]`` to
``word_q[23]``. These are the chains that the clock tree stage removes after its own repair
(``rebuffer_cleanup``); the ECO's repair did not remove them. The second ECO repairs setup by sizing only, after
buffering slow drivers (first part).
