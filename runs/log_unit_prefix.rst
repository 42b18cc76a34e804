Log unit first stage as a parallel prefix
=========================================

The routed top of flow-42 has its worst setup path (-1.902 ns at the slow corner) from
``u_estimator.u_sums.sum_q[42]`` into ``u_log.stage_fraction[2]`` (``flat_timing_flow42.txt``). The first
stage gave every bit its own OR of the bits above it and collected the position and fraction with a running
OR, and synthesis shared all of it into one ripple chain (28 ``nor2`` and ``inv`` cells on the worst path in
the top synthesis below). The latency stays at two cycles (see ``log_unit_split.rst``), so only the depth of
the first stage can change.

The first stage now computes the OR of the bits above every bit with a Kogge-Stone prefix of six levels
(``above`` in ``rtl/log_unit.sv``). Every position bit and every fraction bit is a single reduction OR of the
one-hot leading vector masked by a constant or by the shifted sum. A first version without attributes gained
only 0.19 ns in the estimate, because ABC's area recovery (``dch``, then ``map``) has one required time for the
whole module and folded the prefix back into a ripple chain wherever the path was shorter than the module's
deepest one. The prefix levels now carry ``(* keep *)``, which makes every level an output of the ABC network.
The estimate's worst path into ``stage_fraction`` then runs through five ``nor2``/``inv`` pairs of the
prefix and a four-level selection. A second fix removed the constant bits from the named vectors, because
each was given its own ``sg13g2_tielo`` (186 in the ``log_unit`` estimate).

Proof and bench
---------------

``tests/check_log_unit.sh`` gives ``PASS log_unit equals log16 in every cycle`` on the new unit and still
fails on ``tests/cases/log_unit_single_carry.sv``. ``BENCH_JOBS=2 tb/run.sh`` passes all 12 runs
(``12 passed, 0 failed``, 37.01 s, of which closed_loop takes 22.12 s).

Timing estimate
---------------

The figures come from ``scripts/module_timing.sh`` (ABC area script, slow Liberty, 7.142 ns, 0.2 ns
uncertainty, 5% derate, ideal wires and clocks), run as shown below on commit aebc9fd (before) and on commit
b29b28c (after). They are estimates. No placement has been run on the new unit, so the routed slack of the top
is not known.

.. code-block:: sh

   scripts/module_timing.sh log_unit build/after/log_unit rtl/log_unit.sv
   scripts/module_timing.sh carrier_sums build/after/carrier_sums \
       rtl/clock_gate.sv rtl/log_unit.sv rtl/carrier_sums.sv

=========================================  =============  ============
worst arrival, ns (estimate)               before         after
=========================================  =============  ============
``log_unit``: ``stage_fraction``           2.794          1.806
``log_unit``: ``stage_position``           2.713          1.639
``log_unit``: worst group                  2.794          2.394
``log_unit`` area (um2)                    9,833          10,861
``carrier_sums``: ``u_log.stage_fraction`` 3.981          2.756
``carrier_sums``: ``u_log.stage_position`` 3.797          2.635
``carrier_sums``: worst group              5.477          5.815
``carrier_sums`` area (um2)                173,662        175,145
=========================================  =============  ============

The worst ``log_unit`` group after the change is ``low_carry`` (the second stage). In ``carrier_sums`` the
first stage gains 1.23 ns and adds 1,483 um2 (0.9%). The before run gives 3.981 ns into ``stage_fraction``
rather than the 5.12 ns of ``log_unit_split.rst``, which was measured before commit 1cf7b6d changed the
accumulator of ``carrier_sums``.

The worst group of ``carrier_sums`` is ``previous`` in both runs, from the input port ``next_index[2]``
through the 32-entry read of the accumulator, and it does not pass through the log unit. That port drives
883 pins before and 900 after with no buffer in the estimate, so its own delay is 3.37 ns before and 3.64 ns
after. The difference comes from how ABC mapped the read multiplexer. In the partition the net is driven by
the power integrator and buffered at placement, so the estimate overstates this path.

Top synthesis
-------------

``make top-synth NUM_CORES=2`` was run on commit b29b28c and, with ``BUILD=build/before_top`` and
``TOP_RTL`` naming the ``rtl/log_unit.sv`` of aebc9fd instead, on the old unit. The kept ``above`` nets are
in the new netlist. Both netlists were timed in OpenSTA with the slow Liberty, a 7.142 ns ideal clock, the
5% late cell derate and no uncertainty, with the partitions read as empty modules made from the ports of
``rtl/sfc_band.sv``. These are estimates as well (ideal wires).

==============================================  ===========  ===========
top netlist, ideal wires                        aebc9fd      b29b28c
==============================================  ===========  ===========
arrival into ``u_log.stage_fraction`` (ns)      4.684        3.198
arrival into ``u_log.stage_position`` (ns)      4.530        3.002
``nor2`` and ``inv`` cells on the worst path    28           12
cells                                           23,375       23,694
area (um2)                                      524,632      526,967
==============================================  ===========  ===========

The path into ``stage_fraction`` now starts with a ``buf_1`` on ``sum_q[45]`` (0.35 ns) and then passes five
``nor2``/``inv`` pairs of the prefix and four levels of selection.

Not checked
-----------

The top was not placed or routed with the new unit, so the routed slack of flow-42's worst path is not
known, nor whether the two pins of flow-42's sign-off over the slew limit (on ``stage_fraction[2]``) are
gone. Sign-off was not run.
