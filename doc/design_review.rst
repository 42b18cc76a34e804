Retezat-SFC design review
=========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, clock and power plans, and the design's
own hazards. Each row below is a fault that a case showed, with the fix now in
the specification and the test or run that covers it. Rows R1 to R10 come from
the first review of the plan, rows R11 to R16 from a second review, and rows
from S1 on were added while the specification was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - After reset, weight clear, bypass, unmute or band D power-up the weights are 0, so the residual power is 0, log 0 gives the largest isolation, and the applied gain jumps to the requested gain while nothing is cancelled.
     - high
     - A carrier is invalid until its output power has stayed above a floor for a programmed number of frames since the event; it gets the start gain while invalid; the gain falls at once and rises by a limited step; log 0 is the lowest code; band D's integrator words are cleared at power-up.
     - Bench run ``limiter``.
   * - R2
     - ``pwr_d_good`` falls without a request. The plan clamped two or three cycles later through a synchronizer and left band D's clock, inputs and reset driven.
     - high
     - Raw ``pwr_d_good`` acts through a reset synchronizer on the sequencer's output flops: clamps, holds, reset, clock stop and ``pwr_d_en`` low at once, ``LOST`` set, recovery only by a requested power-up.
     - Bench run ``bandd_cycle``; four-state run of the final top netlist with ``pwr_d_good`` dropped (run flow-43): band D's inputs read 0, ``LOST`` is set and the run passes. On flow-42 it failed only on ``scan_out[17]`` unknown after reset, and the top's scan_out ports are now gated with scan_en.
   * - R3
     - Scan shift moves band D's power controls, because the sequencer's flops would take chain data at every shift clock.
     - high
     - Sequencer flops are non-scan and hold while ``test_mode`` is 1; band D's clock gate test enable is combined with the power state; band D's chains are shifted with band D powered up.
     - Scan flush of the final top through all 20 chains with band D powered and ``pwr_d_en`` held (runs flow-42 and flow-43, ``tests/scan_shift``).
   * - R4
     - The east column is too narrow for the buses: at least 424 wires against about 374 tracks in 150 um.
     - high
     - Estimator results in four 16-bit beats, gain and configuration buses shared with a valid per band, scan ports on the partitions' west edges; about 280 signal wires now. The estimator's logic still spills into the column beside band A, where a 150 um column left 7 edges over capacity (run flow-36), so the column is 200 um wide.
     - Top global route with no overflow (runs flow-42 and flow-43); congestion maps ``runs/retezat_sfc_congestion.png`` (flow-43) and, for 150 um, ``runs/retezat_sfc_congestion_flow36.png``.
   * - R5
     - At TAPS = 5 the last weight is read in slot cycle 8 and its update is ready about cycle 18, so it cannot be written back in its own slot.
     - medium
     - Fixed modulo schedule with write-backs in slot k + 2, in-flight weights and references in registers, reference power prepared a slot ahead.
     - Bench run ``workload`` bit-exact with every subband adapting; RTL assertion that no weight is read between its read and its write-back.
   * - R6
     - The spectrum of frame n + 1 and the gain outputs of frame n are live together, 31 words against one 16-word buffer.
     - medium
     - Spectrum and gain outputs pass through the filter-state memory, double-buffered by frame (216 of 320 port cycles).
     - Bench run ``workload`` bit-exact across consecutive frames.
   * - R7
     - A one-cycle phase slip of ``in_valid`` makes every later sample early for its slot, so every slot is processed as zero until a core reset.
     - medium
     - Windows take the first sample; an empty window is a zero sample; after two off-grid samples the grid relocks at the next frame boundary; events are counted.
     - Bench run ``slip``.
   * - R8
     - A read pending through a core reset is served before the integrator words are cleared and returns old or unknown data.
     - medium
     - ``reg_ack`` stays low until the integrator clear is done.
     - Bench run ``integ_read``; four-state reset run of the RTL in CI (``tests/fourstate/run_rtl.sh``).
   * - R9
     - The 64x64 memory's supply pins are Metal4 stripes and the top grid had only TopMetal1 and TopMetal2.
     - medium
     - Metal5 macro grid over it, joined to the south strip's TopMetal1 straps.
     - Floorplan check in CI for unconnected supplies; ``signoff`` macros and grid items at the top.
   * - R10
     - The partition's cell rows added to 18,500, and the plan compared the synthesized count where the requirements count cells as placed.
     - low
     - Budget corrected; TAPS is chosen so the placed partition comes nearest 18,000 cells.
     - First synthesis and placement counts in ``runs/``.
   * - R11
     - Adaptation noise in ``|c|^2``: with mu = 1/8 the converged weights fluctuate, so the measured isolation is at most the applied gain plus 12 dB; with a 15 dB margin the cap falls 3 dB below the gain every frame and the gain collapses.
     - high
     - The step is limited in hardware to ``2^-8``, which puts the noise bound 24 to 27 dB above the applied gain while the reference level is steady. Weights learned at a lower gain keep their noise for the NLMS time constant (384 to 768 frames at ``2^-8``), so a valid carrier's gain rises by at most ``STEP`` once in 16 evaluations, and only while isolation minus margin stays two steps above the raised gain. The gain then takes about 1,900 to 2,700 frames from 0 dB to 30 dB and holds it. A smaller step limit at the top is not taken, because it lengthens by the same factor the time in which the isolation estimate cannot see coupling, on which the defence of R1 rests.
     - Bench run ``closed_loop``, band A (-60 dB coupling): 30 dB reached at frame 2,130 and held.
   * - R12
     - A weak carrier with good isolation never becomes valid, because its residual power rounds to 0 and log 0 means invalid; it stays at 0 dB forever.
     - high
     - Validity rests on output power and adaptation time; a residual below ``RES_FLOOR`` is replaced by the floor, which gives a lower bound on the isolation so the gain can rise.
     - Bench run ``weak_carrier``.
   * - R13
     - Band D loses its settings in a power cycle, and writes made while it is off are acknowledged and lost.
     - high
     - Band settings live in the always-on register file; all of band D's settings are sent again after its reset and holds are released, before the clamps open; writes made while it is off are stored and applied then.
     - Bench run ``bandd_cycle`` (``BAND_CFG_D`` written while off).
   * - R14
     - Switching band D's clamps inside a four-beat estimator result leaves the receiver's beat count misaligned, so output and residual powers are exchanged after power-up.
     - high
     - Each beat carries ``est_beat``; the integrator takes a result only as beats 0 to 3 of one subband in four consecutive cycles; a band with an incomplete frame is not evaluated in it.
     - Bench run ``bandd_cycle``; estimator unit check with a result cut after beat 2.
   * - R15
     - 32-bit integer integrators have no fraction bits: with a leak of 1/256 a noise-like residual averaging 100 settles near 8, so the isolation reads 11 dB high.
     - high
     - Each average is stored as a 26-bit mantissa and 6-bit exponent and updated in 60-bit fixed point with 26 fraction bits, truncated when renormalized.
     - Estimator unit check against floating point at low residual power; bench run ``workload`` bit-exact.
   * - R16
     - Resetting the register port alone while a write is held turns it into a write of address 0 and data 0, because the held address and data are reset while the synchronized request is still high.
     - medium
     - Held address, data and write flag have no reset; the core finishes an access it has seen; after the register port reset no new request is accepted until the core's acknowledge is low.
     - Bench run ``rst_reg``.
   * - S1
     - The analysis and synthesis modulations as planned put the composite delay of 63 samples off the bank's 16-sample aliasing grid, so the rebuilt band had only 12 dB of signal to error.
     - high
     - The transform input is offset by one sample (``a[p] = u[(N - 1 - p) mod 16]``) and the prototype's cutoff set so its squared response is close to a 16th-band Nyquist filter: error about 54 dB down (floating-point estimate).
     - Bench run ``workload`` (latency and bit-exactness); model self-check of the rebuilt band.
   * - S2
     - The plan's latency budget of 320 cycles of processing leaves no room for the slot window and the pipeline of the canceller and transforms at 7.142 ns.
     - low
     - Processing is fixed at 380 cycles, so the latency is 82 samples against the limit of 84.
     - Bench run ``workload`` prints ``FIGURE latency_samples``.
   * - S3
     - The isolation estimate reads high until the weights have learned the coupling. The NLMS time constant at the largest step (384 to 768 frames at ``2^-8``) is longer than the largest ``VALID_FRAMES`` (255), so a carrier can become valid and its gain can rise while the weights still see only part of the coupling. The closed-loop run with a -30 dB coupling and a step of ``2^-12`` oscillated while the isolation read above 45 dB.
     - high
     - The rise rule of R11 also bounds the reading's error from the reference delay (references up to 15 frames old) to one ``STEP`` and slows the climb while the weights learn. A -30 dB coupling stays 2.1 to 4.1 dB under its isolation minus margin, and -24 dB at most 1 dB over it, with ``VALID_FRAMES`` = 4. A stronger coupling needs a larger ``VALID_FRAMES`` (255 kept -18 dB under its cap) and a ``START_GAIN`` under its cap. A validity rule that waits until the isolation reading stops falling was tried in the model and not taken: at -30 dB the reading falls about 30 dB in the first 40 frames and then drifts down only about 6 dB over 300 frames, so such a rule passed after about 60 to 150 frames, while the weights were still learning the coupling.
     - Bench run ``closed_loop``, band B (-30 dB coupling): highest gain 176 against a cap of 242, no full-scale output. It fails with the former rule (``tests/cases/limiter_rise_every_frame.patch``). Couplings of -24 to -6 dB in the reference model's loop (``tb/loop_model.sh``).
   * - S4
     - The flow swapped the reset registers (the core and register port reset synchronizers' output flops and the partition reset registers of the input stage) for scan flops and stitched them into the top's chains, so a shift would toggle the asynchronous resets of the chains' own flops and of the partitions.
     - high
     - The flow leaves every register that drives an asynchronous reset out of the chains. With ``rst_n`` and ``reg_rst_n`` high these registers hold their released value through shift and capture.
     - Scan shift simulation of the top's netlist through every chain (``tests/scan_shift``).
   * - S5
     - Partition flops with an asynchronous reset on a gated clock keep their start values in simulation when a band's ``rst_n`` starts low with no edge and the gate is closed during reset, so a gate-level run from a random start reads nonzero band outputs where the model gives 0. The reset is level-sensitive in silicon, so this is a simulation effect, but sign-off's gate-level runs from random starts fail on it.
     - low
     - Every clock gate of the partition that clocks such flops opens while ``rst_n`` is low (commit 2b9504e). The gates' enables then hang on the reset, whose clock comes about 1.1 ns before the registers', so the top's share of the period on the partition's ``rst_n`` went from 60% to 30% (commit 7eb1be6). Since commit 694dc86 ``rst_n`` reaches only a reset stage register inside the partition (``local_rst_n``), whose output resets the partition and opens the gates a cycle later on a path of a whole period, and the top has 60% again.
     - Sign-off's gatesim: the top's synthesized netlist failed from random starts on flow-42 and flow-43, and passes all 12 runs from seed1 to seed3 and all ones on flow-45; the partition's netlists of flow-44 pass 24 of 24 items. RTL runs from ``+verilator+rand+reset+2`` seeds 1 to 40 (``runs/gatesim_reset_edge.rst``).
