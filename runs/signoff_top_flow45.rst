Sign-off of the top of flow-45
==============================

Two top databases of flow-45 were judged by ``signoff run`` (signoff 1.6d), each run with its own ``--out``:

* **Final stage on the routed database, without the ECO** (scratch build, not the flow's product). The final stage
  (``flow/common/final.tcl`` with its input stage set to ``5_route``: fill, extraction, DEF, netlist) and the GDS
  (the make rule's KLayout stream-out) ran in a scratch folder beside the build, with the partition of flow-44,
  commit b38b1fb. This gives the routed top of flow-45 a GDS and a full sign-off run while its ECO was routing.
  Setup, hold and the electrical misses are those that the ECO repairs.
* **Final stage after the ECO** (the flow's ``6_final``): see the second part.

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
