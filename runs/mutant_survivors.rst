Mutant survivors
================

The numbers are those of sign-off's ``mutants/mutants.csv`` with its default draw (signoff 1.6d). Run flow-52
(commit 8891174) left partition survivors 13, 96 and 109 and top survivors 4, 20, 94, 95, 102 and 107. Each was
read against the specification, the schedule and the RTL to find a run that could show it; the design is frozen,
so every answer is a test.

Three changes of the bench answer four of them:

- Run ``rst_core`` resets the core twice. The first reset falls in a band cycle of the running frame, lasts a
  number of cycles and is released in a cycle of the sample window, all three drawn from the run's seed. The
  second is released so that the partitions leave reset in band cycle 159 of the frame that ran before it, where
  they step their frame counters; the sample source pauses through it and resumes 4 to 19 cycles after the release
  (a drawn gap). A partition that keeps its band cycle through the reset then starts with stepped frame counters.
  The design's bench runs it from seed 2, the extra bench from seeds 13 and 14.
- An ``[[extra_bench]]`` in both sign-off configurations builds the same bench with ``SCHEDULE_PROBES``:
  ``tb/schedule_probe.sv`` binds a probe into each partition memory macro (by module name, so that it finds them
  in the RTL and in sign-off's flattened mutant netlist alike), and the bench holds the counts to the access
  counts of the specification (Memories). In every frame of the workload's noise part: the state memory 216 port
  cycles, 160 reads and 56 writes; the history 64 accesses, 48 reads and 16 writes; the weights 96 accesses, 48
  reads and 48 write-backs (``TAPS`` = 3). From a band's reset to the start of its data frame 0: 256 writes to the
  state and history memories each (the clearing) and nothing else. The probes reach inside dut, so this bench stays
  out of gate simulation, and its catches do not count at a release.
- The extra bench also runs ``rst_core`` from seeds 13 and 14, since the design's bench has its twelve runs.

With these, sign-off's mutants check of commit 03ceb35 (partition) and of commit ba59f77 (top; its run of commit
f2986c1, before the rule from reset to frame 0, had the same survivors) gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Outcome
   * - sfc_band
     - 13: sram_2p_256x32.sv:22, port A's read enable ``A_REN`` stuck at 1
     - Caught by the extra bench's ``rst_core,seed=14``: the read enable is high from the reset on, 351 reads
       before data frame 0 where the schedule has none (the workload run's frame counts show it too: 240 reads a
       frame where the schedule gives 160). ``tests/cases/state_read_enable_stuck.patch``
   * - sfc_band
     - 96: band_sequencer.sv:86, ``u_sequencer.band_cycle`` never reset
     - Caught by ``rst_core,seed=2`` of the design's bench, at its second reset: bands A to C mismatch from 1,280
       cycles after the release. ``tests/cases/band_cycle_unreset.patch`` (rst_core fails from each of seeds
       1 to 40 with it, and passes from each without it)
   * - sfc_band
     - 109: state_memory_ctrl.sv:98, ``train_active`` stuck at 1 (the spectrum fetch train runs on from the reset)
     - Caught by the extra bench's ``rst_core,seed=14``: 19 reads of the state memory between the reset and data
       frame 0. ``tests/cases/spectrum_train_free.patch`` (in RTL simulation the canceller's assertion
       ``spectrum_out_of_slot`` fails as well; sign-off's mutants drop assertions)
   * - retezat_sfc
     - 95: state_memory_ctrl.sv:54, ``u_band_b`` ``mem_a_en`` stuck at 1
     - Caught by the extra bench's ``rst_core,seed=13``: 90 reads of band B's state memory between the reset and
       data frame 0. Its ``workload,seed=15,frames=24`` catches it too (at commit f2986c1): 264 port cycles and 208
       reads a frame where the schedule gives 216 and 160. ``tests/cases/state_port_a_always_on.patch``
   * - retezat_sfc
     - 4: power_integrator.sv:115, ``est_beat[1]`` stuck at 1 in beat 3's load of band A
     - Survives. Reading: the load then also takes band A's beat 1 at phase 3. The four bands share their slot
       timing, so band A's beats arrive at phases 0 to 3 and beat 1 never comes at phase 3; and if it did, the
       result would not be taken, since ``taken`` needs beat 3 at phase 3 as well, and a later result loads the
       segment again
   * - retezat_sfc
     - 20: state_memory_ctrl.sv:205, ``u_band_d`` ``x_read`` never reset
     - Survives. Reading: its input ``b_is_x`` is 0 in reset, so the first clock edge of a band reset clears it;
       band D's clock runs 16 cycles in reset at every power-up, and the other bands' clock gates are open during
       reset. Sign-off proves the same mutant equivalent at the partition level (partition mutant 103)
   * - retezat_sfc
     - 94: synthesis_fb.sv:205, ``u_band_d`` synthesis ``clear`` without ``valid_pipe[6]``
     - Survives. Reading: ``last_pipe`` marks term 7 at slot cycles 3 and 4, so an extra clear follows the real one
       by a cycle, when the sums already hold their start values; the carry it may leave is replaced by the next
       output's first low-half add before its high half reads it. The slot cycle rests at 0 between frames and
       through a lengthened frame, so no stimulus holds it at 3 or 4
   * - retezat_sfc
     - 102: fft16.sv:243, ``u_band_b`` ``inverse_twiddle_valid`` without ``active`` and ``step >= 7``
     - Survives. Reading: the extra trivial slots fall in inverse steps 0 to 6 and, after a reset, before the first
       inverse transform, when the multiplier is otherwise idle (the forward transform ends at band cycle 89 and
       starts at 139); they load only the multiplier's operands and the Z registers, and the first group (steps 7
       to 10) writes every Z entry again before it is emitted. With the mutant in all four bands
       (``inverse_twiddle_valid = step <= 31``) every run of both benches passes, the schedule probes included
   * - retezat_sfc
     - 107: fft16.sv:277, ``u_band_d`` ``slot_valid`` never reset
     - Survives. Reading: its inputs come from the analysis and inverse active flags, which are 0 in reset, so the
       first clock edge of a band reset clears it (band D gets 16 in reset at every power-up)

The readings are not proofs: sign-off's prover did not decide these within its time at the top level.

Partition: 30 of 30 and 20 of 20 caught (100%; 96.7% and 95.0% by the design's bench alone, which binds at a
release). Top: 28 of 30 and 17 of 20 (93.3% and 85.0%; 93.3% and 80.0% by the design's bench alone).

Flow-55
-------

The RTL mends of flow-55 (sample sequencer, input stage, band D sequencer, register port) move part of the top's
draw. In sign-off of flow-55 at 94960e6 the top's survivors are 4 (unchanged), 94 (unchanged), 103 (formerly 102)
and 108 (formerly 107), with the readings above. Mutant 20 is now ``u_input.port_re[12]`` stuck at 0, which
``integ_read`` catches, so the former survivor 20 (``x_read`` never reset) is no longer drawn. Top mutant 95 and
partition mutants 13 and 109 are still caught only by the extra bench (``rst_core`` from seeds 13 and 14). The
mutants drawn in the new RTL (for example 14, ``drop`` of the sample sequencer, 19 and 98 in the band D
sequencer, 24 in the acknowledge synchronizer) are all caught.

Partition: 30 of 30 and 20 of 20 caught (100%; 96.7% and 95.0% by the design's bench alone). Top: 29 of 30 and
17 of 20 (96.7% and 85.0%; 96.7% and 80.0% by the design's bench alone).

Weaknesses that stay
--------------------

- The schedule checks live in the extra bench, because the design's bench may not reach inside dut and must pass
  on the netlists of gate simulation. At a release only the design's bench counts, and there partition mutants 13
  and 109 and top mutant 95 survive again.
- Run ``rst_core`` releases its second reset at one chosen band cycle, 159, where the frame counters step. A
  missing reset on another gated register whose next state in reset is its reset value shows only if its own
  decoded value is reached at a release; the first, drawn reset samples other phases, one per seed.
- The check from reset to data frame 0 takes the band's start from the reference model. It counts accesses, so a
  read enable raised in a cycle that is also a scheduled read of the other port, or a read moved within a frame,
  does not show.

Earlier runs
------------

Before flow-52 the partition survivors were 3 (``b_is_x`` never reset), 13, 28 (``prepare_valid`` never reset),
102 (``x_read`` never reset) and 109 of sign-off's draw at commit aebc9fd, and 96 after the clock gates were
opened during reset (commit 2b9504e). In flow-52 sign-off proves 4 (``b_is_x``) and 103 (``x_read``) equivalent
and sets 29 (``prepare_valid``) aside, since it changes only a RAM's idle pins. Run ``rst_core`` had asserted its
reset at grid phase 21, which it took for band cycle 159; its release waited for cycle 8 of a sample window, so
the partitions always left reset in a band cycle of 8 modulo 20, and never in 159.
