ECO of the routed partition
===========================

Run flow-37 took the routed partition of flow-19 (``5_route.odb``, commit e29117e) through the ECO stage
``flow/common/eco.tcl`` at commit 77ec7cf, with ``make band-eco band-final band-views NUM_CORES=4`` in a build
that holds copies of flow-19's databases. The ECO settings appended to ``flow/sfc_band/settings.tcl`` change the
floorplan stamp, so the stamps from the floorplan to routing were written again directly with ``flow/stamp.sh``
and the databases touched in stage order. Nothing before the ECO was rebuilt.

Cause
-----

Sign-off of flow-19 failed on three layout items:

* fast-corner hold of -0.015 ns at 6 endpoints in func and shift, the worst into the history memory's write data
  (``u_history.u_ram/A_DIN[4]``),
* 13 pins over the slow-corner slew limit of 2.507 ns, the worst 2.820 ns at ``u_synthesis.pipe_re[12]$_DFF_P_/D``,
* 68 M1.b markers (Metal1 space 0.18 um) where the rows beside the memories end so close to them that the
  followpin rails stop 0.11 to 0.17 um from the memories' own Metal1.

The flow's final stage reads one nominal extraction at both corners. Sign-off extracts with the kit's own rules
and scales the wire capacitance by 1.12 at the slow corner and 0.88 at the fast one (``*C_UNIT 1.12 PF`` in its
SPEF), so the flow saw two slew misses where sign-off saw 13, and +0.356 ns of setup where sign-off saw +0.038 ns.

The first ECO (flow-35, not kept) repaired on the flow's nominal extraction with ``repair_design -slew_margin
20``. That command also splits every net over the Liberty fanout limit of 8, and it counted antenna diodes as
loads, which sign-off doesn't. It put ``u_canceller.update_select[0]`` behind a chain of ``sg13g2_buf_1``
buffers while the changed nets had no parasitics, and the final stage read -1.233 ns of setup.

Fix
---

The ECO now repairs on sign-off's own extraction of the routed database:

#. The make rule runs ``signoff run signoff/sfc_band.toml --only parasitics -D final=5_route`` into
   ``build/sfc_band/eco_signoff`` and passes its folder to the stage as ``ECO_PARASITICS``.
#. Rows beside a memory are shortened by two sites (0.96 um) and their Metal1 rail ends are cut back, as in
   flow-35.
#. The stage calls ``estimate_parasitics -placement`` and then reads the slow and fast SPEF. Nets that a repair
   adds or changes get placement estimates, and every other net keeps sign-off's parasitics. On this reading the
   stage saw exactly sign-off's figures (setup +0.038 ns, hold -0.015 ns, the same 13 slew pins).
#. Each net with a pin over ``eco_max_slew`` (2.13 ns, 85% of the limit) is buffered at its driver with a
   ``sg13g2_buf_4``, in up to three rounds. The drivers are gates made in one size only (``sg13g2_o21ai_1``,
   ``sg13g2_nand4_1``, ``sg13g2_a221oi_1``) that reach a register over about 800 um of wire. No fanout repair is
   run.
#. ``repair_timing -hold -hold_margin 0.05 -setup_margin 0.1``, after which the stage stops if setup slack is
   negative.
#. New cells are placed with the others locked, the wires of their nets are destroyed and routed again, and the
   antenna rounds of the route stage follow. The nets on memory pins and ports are no longer routed again. In
   flow-35 they were, after the router stopped on one of them (DRT-1010), but that run also extracted inside the
   ECO session, which drops the router's patches. Without that extraction, the router read them back cleanly.

::

  ECO: 138 rows shortened at 202 memory edges in 6 channels, 208 rail ends cut back, 0 cells to move
  ECO: slew round 1, 15 buffers
  [INFO RSZ-0046] Found 103 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 103 hold buffers.
  ECO: after repair, setup 0.172 ns, hold 0.051 ns
  ECO: 118 cells new, moved or changed, 236 nets to route again

The slew buffers also raised the worst setup slack from +0.038 to +0.172 ns. The worst path ended in
``u_canceller.square_operand[18]``, whose last gate (``_103984_``, a ``sg13g2_nand4_1``) drove it at 2.58 ns.

The signoff run took 4 minutes. The ECO stage took 70 minutes on 4 threads, of which 25 went to detailed
routing with 10 of pin access, and 30 to one antenna round (2 nets, 2 diodes) that reran pin access and routing.
The final stage, the GDS and the three views took 5 minutes together.

Results
-------

Sign-off was run on the final database and GDS in 58 minutes with ``signoff run signoff/sfc_band.toml --only
slack,electrical,drc,routing,antenna,lvs,placement,power,ir --out build/so_eco -D build=build -j 4``. The flow-19
column is sign-off's full run on that partition.

============  ==========================================  ==========================================
check         flow-19                                     flow-37
============  ==========================================  ==========================================
slack         fail, hold -0.015 ns (fast), setup +0.038   no miss, hold +0.044 ns (fast), setup +0.156
electrical    fail, 13 pins over 2.507 ns, worst 2.820    no miss, no pin over the slew limit
drc           fail, 68 M1.b markers                       no miss, 0 markers of 862 rules
routing       pass, 0 violations                          pass, 0 violations
antenna       pass                                        pass
lvs           pass                                        pass
placement     pass                                        pass
power         pass, 57.64 mW                              pass, 58.84 mW
ir            pass, 0.087% drop on VDD                    pass, 0.088% drop on VDD
============  ==========================================  ==========================================

The run's verdict is FAIL, and slack, electrical and drc read FAIL, only because the pending rows ``sfc_band:slack``, ``sfc_band:electrical`` and
``sfc_band:drc`` no longer cover any miss, which sign-off counts as a failing item of each check. The kit's deck
found no M1.b marker, so the 68 markers are gone with the cut rail ends. The worst setup path is now
``u_canceller.u_estimate.u_pool_im.carry[11]`` to ``term_im[34]`` (+0.156 ns at the slow corner), and the worst
hold path ``u_analysis.acc_re[2]`` to ``u_transform.cosine[11]`` (+0.044 ns at the fast corner). The ECO
stage had read +0.172 ns and +0.051 ns on sign-off's extraction with estimates on the changed nets.

The flow's own figures are at the slow corner for setup and the worse corner for hold. The ECO column is read
on sign-off's extraction from before the ECO, and the final columns on the platform's nominal extraction.

===================  ============  ============  ============
figure               flow-19       flow-37 ECO   flow-37 final
===================  ============  ============  ============
WNS (ns)             +0.356        +0.172        +0.356
TNS (ns)             0.000         0.000         0.000
hold (ns)            -0.005        +0.051        +0.043
cells (no fill)      51,625        51,745        51,745
cell area (um2)      885,551       887,461       887,461
router markers       0             0             0
antenna nets         0             0             0
===================  ============  ============  ============

The 120 new cells are 15 slew buffers, 103 hold buffers and 2 diodes. The flow still reports five fanout
misses (``fanout8464/X`` drives 18), all raised by antenna diodes, which sign-off does not count as fanout.

Open
----

* The pending rows of slack, electrical and drc are to be removed, and the full sign-off (with its record) is to
  be run on this build.
* DRC left density out (sign-off's note), and the memories are black boxes in DRC and LVS.
* The stage depends on a signoff run for its parasitics. The top has no ECO settings, and ``make top-eco`` was
  not run.
* The margins (0.05 ns of hold, 15% of slew) were chosen once and not swept.

Three of the stage's guards are seen to fail on a bad input:

* ``tests/cases/sfc_band_eco_wide_clearance.tcl`` (rows 17 um short) stops the rail cut with ``via of VSS at
  1229780 959490 stood on a rail end cut for a memory``.
* ``tests/cases/sfc_band_eco_weak_slew_buffer.tcl`` (``sg13g2_buf_1`` against a target of 1.0 ns) stops after
  three rounds of 152, 38 and 38 buffers with ``38 nets stay over the slew target of 1.0 ns after three rounds
  of buffering``.

* ``ECO_PARASITICS=tests/cases``, a folder without a corner's SPEF, stops with ``expected one SPEF for the slow
  corner in tests/cases, found 0``.

Each case was run on this build with ``BUILD_DIR`` set to a scratch folder that links ``5_route.odb``, the first
two with ``SETTINGS=tests/cases/NAME.tcl``. The setup guard after the hold repair and the guard on an unreadable
slew report line were not seen to fail.
