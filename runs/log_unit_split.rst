Log unit split and the integrator read address
==============================================

The placement of flow-18 put the log unit's last stage at -1.95 ns, from ``u_log.stage_fraction`` through the
``log2_fraction`` table and the five-term shift-add of 3083 ``L2`` into ``u_log.out_log``. The second stage now
looks up ``3083 i`` and ``3083 LG[f]`` (a 64-entry table of products) and adds only their low twelve bits, keeping
the carry (0 to 2). The high halves are added without a register of their own, straight into the running
registers of ``carrier_sums``. The first stage marks the leading one as a one-hot vector and selects the fraction
with it, instead of shifting by the encoded position. The unit still takes two cycles to the running registers.

The latency was kept because the schedule has no spare cycle. A stream delayed after a relock takes its
updates one cycle later. A print of ``band_cycle`` at every term, added to an uncommitted copy of the
estimator, showed band D's last terms of a frame at band cycles 122 and 123 in the workload run, and band C's at
121 and 122 instead of 120 and 121 in the slip run, in which band D delivers no results. A delayed band D
term at band cycle 124 is in the running registers in cycle 128, the snapshot cycle, so a third log stage
would drop band D's last subband from the evaluation.

``tests/check_log_unit.sh`` proves the unit equal to the specification's ``log16`` for every input (Yosys SAT,
four steps from a free state). It passes on the new unit and on that of commit e8f515b, and it fails on
``tests/cases/log_unit_single_carry.sv``, which keeps a one-bit carry and is off by up to 1/8 dB.

The figures below come from ``scripts/module_timing.sh carrier_sums`` (ABC area script, slow Liberty,
7.142 ns, 0.2 ns uncertainty, 5% derate, ideal wires and clocks). They are estimates: flow-18 placed the old
last stage 3.5 ns worse than this estimate of it.

==============================================  ===================  ===================
worst path into                                 e8f515b arrival, ns  cb70cd5 arrival, ns
==============================================  ===================  ===================
``u_log.out_log`` (old last stage)              5.17                 removed
``u_log.high_*``, ``u_log.low_carry``                                2.43
``g_running.running_*`` (through the last add)  0.46                 3.15
``u_log.stage_fraction`` (first stage)          5.49                 5.12
``sum_q`` (accumulator add)                     7.01                 7.00
carrier_sums area (um2)                         170,084              171,512
==============================================  ===================  ===================

The worst log path in the estimate is now the first stage, and the accumulator add from ``previous`` into
``sum_q`` is the deepest path of the module at -0.26 ns. Neither was in flow-18's list of worst placed paths. No
placement has been run on this RTL, so the placed slack of the log unit is not known.

The register port's held address reached the integrator's memory command directly, and that command register
samples ``rd_addr`` in every cycle. ``reg_file`` now loads ``held_addr[6:0]`` into ``u_rd_addr`` (clk domain)
when it serves an integrator read, the cycle in which ``rd_req`` rises, so every fetch sees the same address in
the same cycle as before. Sign-off's crossings check was not run on this change, because it reads the placed
database and the partition's Liberty views, and neither has been built for this RTL.

Top synthesis (``make top-synth NUM_CORES=2``, ``reports/1_synth_stat.txt``) gives 22,652 cells and
513,811 um2 against 22,673 cells and 512,451 um2 at e8f515b, with 16 more flops and clock gates. The bench
(``tb/run.sh``) passes 10 of 11 runs, closed_loop being the listed miss, and sign-off's design and bench checks
give the same verdict. The early sign-off run on the new synthesized netlist (``--early``) passes sdc,
constrained and exceptions.
