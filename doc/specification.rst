Retezat-SFC specification
=========================

Retezat-SFC is the subband feedback canceller of a four-operator band-selective
cellular repeater, built in IHP SG13G2 at 140 MHz. Each of four identical band
partitions (``sfc_band``) takes one operator band as complex 14-bit samples at
7 MS/s, splits it into 16 subbands, cancels the antenna coupling in every
subband with a complex NLMS filter, applies the loop gain per subband and
rebuilds a 16-bit output band. The top (``retezat_sfc``) holds the isolation
estimator that limits each carrier's loop gain, the register port and the power
sequencer of band D, whose supply (VDD_D) the board switches off.

The ports and registers are specified in the interface document (Retezat-SFC
interface). This document gives the function, the number formats, the schedule
and the floorplan. Every rule here is implemented by the RTL in ``rtl/`` and by
the bit-exact reference model in ``model/``.

.. contents::
   :local:
   :depth: 1


Levels and clocking
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Supply
   * - Top
     - ``retezat_sfc``
     - one
     - VDD, VSS
   * - Band partition
     - ``sfc_band`` (parameter ``TAPS``, 3 in this design)
     - ``u_band_a``, ``u_band_b``, ``u_band_c``, ``u_band_d`` (north)
     - VDD, VSS; VDD_D for ``u_band_d``

The partition is hardened once and placed four times, unmirrored.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Modes ``func``, ``bandd_off``
     - Mode ``shift``
   * - ``clk``
     - ``clk``
     - 7.142 ns (140 MHz)
     - 40 ns (25 MHz)
   * - ``reg_clk``
     - ``reg_clk``
     - 50 ns (20 MHz), asynchronous to ``clk``
     - 40 ns

Setup uncertainty is 0.2 ns and hold uncertainty 0.05 ns in every mode. Mode
``bandd_off`` exists at the top only and holds band D's sequencer outputs at
their off values. Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1.

Everything but the register port's own flops runs on ``clk``. The register port
(``reg_port``) runs on ``reg_clk`` and crosses to the register file in the
``clk`` domain by a synchronized four-phase handshake with held address and
data. The ``clk`` domain reads the held values only in cycles that its
synchronized request enables, and an integrator read takes the address into a
``clk`` register before the 64x64 memory's command sees it. ``pwr_d_good`` is asynchronous and enters through a reset synchronizer.


Number formats
--------------

All values are two's complement unless they are called unsigned. A complex
value has a real and an imaginary part of the same width. The following
operations are used throughout, on each part separately.

.. list-table::
   :header-rows: 1

   * - Name
     - Definition
   * - ``a >>> s``
     - arithmetic shift right, rounding towards minus infinity
   * - ``rnd(a, s)``
     - ``(a + 2^(s-1)) >>> s`` for s > 0 (round half up)
   * - ``satN(a)``
     - ``a`` clamped to the range of an N-bit signed value
   * - ``usatN(a)``
     - ``a`` clamped to the range of an N-bit unsigned value
   * - ``msb(a)``
     - position of the leading one of an unsigned ``a`` > 0 (bit 0 is position 0)

.. list-table:: Formats
   :header-rows: 1

   * - Quantity
     - Format
   * - Input sample ``x``
     - complex, 14-bit integer parts
   * - Output sample ``y_out``
     - complex, 16-bit integer parts
   * - Filter coefficient ``h``
     - 16-bit integer, peak 16384
   * - Subband value (spectrum ``X``, residual ``e``, estimate ``c``, output ``Y``, reference ``r``)
     - complex, 16-bit integer parts
   * - Weight ``w``
     - complex, 32-bit parts with 24 fraction bits (Q8.24)
   * - Subband gain ``g``
     - 16-bit unsigned with 8 fraction bits (Q8.8); 256 is 0 dB
   * - Power ``p``
     - 32-bit unsigned integer (sum of the squares of a complex value's parts)
   * - Integrator value ``P``
     - 32-bit word ``{E[5:0], M[25:0]}`` with value ``M * 2^E / 2^26``
   * - Level in decibels
     - 1/16 dB per code (``dB16``)


Frames and slots
----------------

A band receives one sample every 20 cycles (one slot). Eight slots form a frame
of 160 cycles, which is the decimation of the filterbank. All four bands use the
same slots and frames, because ``in_valid`` is common to the four lanes and the
top's sample sequencer drives one ``smp_valid`` and ``smp_frame`` to every band.

Band cycle numbering is used below for every timing rule inside a partition.
Band cycle 0 of band frame ``f`` is the cycle in which the partition's input
flops hold a sample with ``smp_frame`` set. The sample ``j`` of the frame
(``j`` = 0 to 7) is held at band cycle ``20 j``.

The top numbers frames from the lock of its slot grid (grid frame ``g`` = 0, 1,
2, ...). A partition counts its data frames from the first frame that starts
after its memory clearing (``F`` = 0, 1, 2, ...), so data frame ``F`` of band
``b`` arrives in grid frame ``s_b + F``, where ``s_b`` is the band's start
frame. Band frame ``F`` below is the frame, as seen at the partition, in which
data frame ``F`` arrives. Input sample ``x[n]`` with ``n = 8F + j`` is sample
``j`` of data frame ``F``. Samples before data frame 0 read as 0.


Sample sequencer
----------------

The top keeps a grid of 20-cycle windows locked to ``in_valid``. Cycles are
counted at the output of the input port register (``in_valid`` registered at
the west pins).

* After a core reset the grid is unlocked. The first registered ``in_valid``
  starts the grid: its cycle is window cycle 0 of slot 0 of frame 0.
* Each window takes the first registered ``in_valid`` inside it, with its four
  lanes. A second sample inside the same window is dropped and counted
  (``SMP_DROPPED``). A window without a sample is processed as a zero sample
  and counted (``SMP_EMPTY``).
* A sample at a window cycle other than 0 is off-grid. After two consecutive
  accepted samples that are off-grid at the same window cycle ``p``, a relock
  is pending. At the next frame boundary the grid moves ``p`` cycles later:
  slot 7's window is lengthened by ``p`` cycles, so the new frame starts at
  window cycle ``p`` of the old grid. The relock is counted (``SMP_RELOCKS``).
  An off-grid sample that is followed by an on-grid sample clears the pending
  state. An off-grid sample at another window cycle also clears it and counts
  as the first of a new pair. Windows without a sample between two accepted
  samples do not break a pair.
* A lengthened window takes its sample up to window cycle 21, the last from
  which the sample still reaches the partitions at window cycle 22. A sample
  later in a lengthened window comes after the window's delivery: it is
  dropped and counted (``SMP_DROPPED``), and the window is processed as empty
  and counted (``SMP_EMPTY``) if no sample came by window cycle 21.
* The window's sample reaches the partitions at band cycle ``20 j`` of its
  frame. From the input port register capturing a sample at window cycle 0 to
  the partition's input flops holding it is exactly 22 cycles (``T_IN``).

The counters are 16-bit, saturate at 65535, and are cleared by a core reset or
by a write to ``SMP_CLEAR``.


Analysis filterbank
-------------------

The bank has 16 subbands, a 64-tap prototype ``h[0..63]`` and decimation by 8,
so it is 2x oversampled. The prototype is a Kaiser-windowed sinc (beta 7, zero
crossings every 12.9 samples, peak 16384), listed in the table below and made
by ``scripts/gen_constants.py``, which also writes ``rtl/sfc_pkg.sv``. It is
symmetric, ``h[n] = h[63 - n]``.

.. list-table:: Prototype h[n], n = 0 to 31 (h[63 - n] = h[n])
   :header-rows: 1

   * - n
     - 0-7
     - 8-15
     - 16-23
     - 24-31
   * - h
     - 12 23 34 41 40 24 -14 -81
     - -182 -319 -487 -678 -874 -1050 -1176 -1212
     - -1120 -858 -391 309 1257 2451 3873 5484
     - 7229 9033 10814 12482 13948 15129 15957 16384

After the last sample of data frame ``F`` (``N = 8F + 7``) the band forms, for
``m`` = 0 to 15 and each part:

``u[m] = sat16(rnd(sum over l = 0..3 of h[m + 16 l] * x[N - m - 16 l], 14))``

It then reorders ``u`` for the transform:

``a[p] = u[(6 - p + 8 (F mod 2)) mod 16]``, p = 0 to 15,

which is ``u[(N - 1 - p) mod 16]``. The index offset of one sample puts the
composite delay of analysis and synthesis on the bank's 16-sample aliasing grid
at 63 samples, and the ``8 (F mod 2)`` term keeps the subband phase continuous
across frames, since the frame advance of 8 samples is half the transform size.
The spectrum of data frame ``F`` is ``X = FFT(a)`` (next section), with
``X[k]`` the value of subband ``k``.


Transform
---------

One engine (``fft16``) computes the forward transform for analysis and the
inverse transform for synthesis, in separate parts of the frame. Both are a
16-point transform split as 4 x 4. With input ``a[p]`` (16-bit parts),
``p = 4 n1 + n2`` and output index ``k = k1 + 4 k2``:

1. ``A[n2][k1] = sum over n1 = 0..3 of a[4 n1 + n2] * q^(n1 k1)``, exact
   (18-bit parts).
2. ``B[n2][k1] = A[n2][k1]`` where ``n2 k1 = 0``; otherwise
   ``B = rnd(A * T[n2 k1], 15)``, a complex product rounded on each part
   (19-bit parts).
3. ``Z[k1 + 4 k2] = sum over n2 = 0..3 of B[n2][k1] * q^(n2 k2)``, exact.
4. Output ``sat16(rnd(Z, 2))``.

For the forward transform ``q = -j`` and ``T[m] = C[m] - j S[m]``; for the
inverse ``q = +j`` and ``T[m] = C[m] + j S[m]``, with
``C[m] = round(32767 cos(2 pi m / 16))`` and
``S[m] = round(32767 sin(2 pi m / 16))``. Multiplying by ``q^i`` exchanges and
negates parts and is exact. The complex product is
``(Ar C - Ai S') + j (Ar S' + Ai C)`` with ``S' = -S`` forward and ``S' = S``
inverse, each part rounded by ``rnd(., 15)``. Only ``m`` = 1, 2, 3, 4, 6 and 9
occur.

.. list-table:: Twiddle factors
   :header-rows: 1

   * - m
     - 1
     - 2
     - 3
     - 4
     - 6
     - 9
   * - C[m]
     - 30273
     - 23170
     - 12539
     - 0
     - -23170
     - -30273
   * - S[m]
     - 12539
     - 23170
     - 30273
     - 32767
     - 23170
     - -12539


Canceller
---------

For each subband ``k`` of data frame ``F`` the canceller uses the spectrum
value ``x = X[k]``, ``TAPS`` weights ``w[t]`` and ``TAPS`` references
``r[t]``, ``t`` = 0 to ``TAPS - 1``. The reference is the band's own output
subband value, delayed in the history memory:

``r[t] = Y_k(F - d - t)``, zero where ``F - d - t < 0``,

with ``d`` the reference delay (1 to ``16 - TAPS``). The settings ``mu``
(step-size shift), ``d``, ``adapt`` and ``bypass`` are those in force for the
frame (see Configuration).

1. Estimate. For each ``t`` the exact products
   ``wr rr - wi ri`` and ``wr ri + wi rr`` are shifted by ``>>> 8`` and
   summed over ``t`` in a 40-bit accumulator that wraps (two's complement).
   ``c = sat16(rnd(acc, 16))``. With ``bypass`` set, ``c = 0``.
2. Residual. ``e = sat16(x - c)``.
3. Gain stage. ``y = sat16(rnd(g * e, 8))`` with ``g`` the subband's applied
   gain (Q8.8, unsigned). ``Y_k(F) = y`` goes to synthesis and into the
   history memory.
4. Powers. ``p_out = yr^2 + yi^2`` and ``p_res = cr^2 + ci^2`` (32-bit
   unsigned) are sent to the top as the subband's estimator result.
5. Normalization. ``P = sum over t of (rr^2 + ri^2)`` (34-bit unsigned) and
   ``s = msb(P + 1024)``. The constant 1024 keeps the step bounded for silent
   references.
6. Update, only with ``adapt`` set and ``bypass`` clear. The effective shift is
   ``m = max(mu, 8)``. For each ``t``, ``v = e * conj(r[t])``
   (``er rr + ei ri`` and ``ei rr - er ri``, exact), ``sh = 24 - s - m`` and
   ``delta = v << sh`` for ``sh`` >= 0, else ``rnd(v, -sh)``. The new weight is
   ``sat32(w[t] + delta)``. Without update the weights are kept.

The step size is limited to ``2^-8`` in hardware, and larger programmed steps
are taken as ``2^-8``. The residual power ``|c|^2`` carries the adaptation noise
of the weights, so the measured isolation reads no higher than the applied gain
plus a noise bound. With a steady reference level, NLMS leaves an excess
residual power of about ``mu_e / 2`` times ``|e|^2``, where the power-of-two
normalization puts the effective step ``mu_e`` between ``2^-m`` and ``2^(1-m)``.
The bound is then ``10 log10(2 / mu_e)``, 24 to 27 dB at ``m`` = 8, which
leaves 9 to 12 dB above the default margin of 15 dB.

The bound is lower while the reference level rises. Weights learned at a lower
level keep their noise, and because the references are the band's own gained
output, that noise grows with the applied gain. It decays with the NLMS time
constant of ``TAPS / mu_e`` frames, 384 to 768 frames at ``TAPS`` = 3 and
``m`` = 8, and more slowly for references that are correlated from frame to
frame. The constant 1024 in the normalization limits the step only for
references below a fixed level, so it protects less at high gain. The limiter
therefore raises the gain slowly (see Gain rise).

A weight clear sets every weight of the band to 0 from the first data frame
that the clear applies to, with or without update, so weights that are not
updated stay 0.

Residual power
~~~~~~~~~~~~~~

The residual power ``|c|^2`` is the power of the coupled output that is left at
the canceller's input, as the canceller estimates it. The ratio of output power
``|y|^2`` to ``|c|^2`` is then the antenna isolation seen by the canceller. The
canceller residual ``|e|^2`` cannot serve, because ``y = g e`` makes
``|y|^2 / |e|^2`` equal to the applied gain, and the limiter would then lower
the gain every frame.

Canceller schedule
~~~~~~~~~~~~~~~~~~

The canceller is a fixed modulo schedule. The canceller frame of data frame
``F`` starts at band cycle 96 of band frame ``F + 1`` (``C0`` = 96). Subband
``k`` has slot ``k``, canceller cycles ``10 k`` to ``10 k + 9``. In its slot a
subband reads its ``TAPS`` weights at weight-memory cycles 0 to ``TAPS - 1`` of
the slot. The chain from the last weight read to its write-back is about 18
cycles, so the updated weights of subband ``k`` are written at cycles 5 to
``4 + TAPS`` of slot ``k + 2`` (slots 16 and 17 are slots 0 and 1 of the next
canceller frame). Weights and references are held in registers until then: a weight lives 23
cycles and a reference 29, so three copies of each tap's weight and reference
are in flight. Every
write-back lands long before the next frame reads that subband, and no weight
address is read between its read and its write-back. With ``TAPS`` = 5 the
weight memory is busy in every cycle.

The references and reference power of subband ``k`` are prepared one slot
ahead, in slot ``k - 1``: they are known a frame in advance, because ``d`` is at
least 1. ``y`` of subband ``k`` is written to the history memory in slot
``k + 2``.

.. list-table:: Partition timing contract
   :header-rows: 1

   * - Event
     - Band cycle
   * - Spectrum of data frame ``F`` complete in the state memory
     - before cycle 96 of band frame ``F + 1``
   * - Gain stage output ``Y_k(F)`` handed to synthesis
     - by canceller cycle ``10 k + 20``
   * - Estimator beats of subband ``k``
     - canceller cycles ``10 k + 22`` to ``10 k + 25``
   * - Pending gains copied to applied gains
     - band cycle 96 (canceller frame start)
   * - Gains derived from data frame ``F``'s results at the gain port
     - band cycles 0 to 90 of band frame ``F + 3``
   * - Output ``y_out[8F + 7 + i]`` on ``bo_*``, ``i`` = 0 to 7
     - band cycle ``12 + 20 i`` of band frame ``F + 3``

The output timing gives a partition delay ``D_B`` of exactly 352 cycles from
the input flops holding ``x[n]`` to ``bo_*`` presenting ``y_out[n]``.


Synthesis filterbank
--------------------

After the last gain stage output of data frame ``F``, the transform engine forms
the inverse transform ``v_F = IFFT(Y(F))`` (16 values, 16-bit parts) and writes
it to the state memory, which keeps the last 8 frames of ``v``. The output
samples of frame ``F`` are, for ``i`` = 0 to 7 and ``n = 8F + 7 + i``:

``y_out[n] = sat16(rnd(sum over s = 0..7 of h[i + 8 s] * v_(F - s)[n mod 16], 14))``

with ``v`` of frames before data frame 0 taken as 0. The sum is exact (35-bit
parts) before rounding. The synthesis prototype equals the analysis prototype.
The composite response of analysis and synthesis peaks at a delay of 63 samples
with a gain of 1.32 (2.4 dB) at unity subband gains; the reconstruction error
is about 54 dB below the signal (floating-point figure of the generator's
prototype, an estimate that leaves out the rounding of the integer datapath).


Gains and estimator port
------------------------

The partition keeps two banks of 16 subband gains. A ``gain_valid`` beat writes
``gain_val`` into the pending gain of subband ``gain_sub``. At every canceller
frame start (band cycle 96) the pending bank is copied to the applied bank,
which the gain stage uses for the whole canceller frame. Both banks reset to 256
(0 dB).

Each subband's result leaves on the estimator port in four consecutive beats
with ``est_sub = k``:

.. list-table::
   :header-rows: 1

   * - ``est_beat``
     - ``est_data``
   * - 0
     - ``p_out[31:16]``
   * - 1
     - ``p_out[15:0]``
   * - 2
     - ``p_res[31:16]``
   * - 3
     - ``p_res[15:0]``

The beat number lets the receiver reject a result that was cut by band D's
clamps: the top takes a result only when it sees beats 0, 1, 2 and 3 of one
subband in four consecutive cycles.


Configuration
-------------

The partition's settings arrive on the configuration port:

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Setting
     - ``cfg_data``
     - Reset
   * - 0
     - step-size shift ``mu`` (step ``2^-mu``, taken as at least 8)
     - [3:0]
     - 10
   * - 1
     - reference delay ``d``, 1 to ``16 - TAPS`` (0 is taken as 1, larger values as ``16 - TAPS``)
     - [3:0]
     - 10 for ``TAPS`` up to 5 (clamped as above)
   * - 2
     - ``adapt``
     - [0]
     - 1
   * - 3
     - ``bypass``
     - [0]
     - 0
   * - 4
     - weight clear (command, data ignored)
     -
     -

Other addresses are ignored. A received ``mu``, ``adapt`` or ``bypass`` is
held until the next canceller frame start, where it takes effect for that whole
frame, and a received weight clear applies to that frame. One received in the
frame start cycle waits for the following frame. The reference delay ``d`` is
taken for a frame if the partition's input flops hold it by canceller cycle 144
(slot 14, cycle 4) of the canceller frame before it, because the references of
subband 0 are prepared a slot ahead.

The top keeps every band's settings in the always-on register file
(``BAND_CFG_A`` to ``BAND_CFG_D``). A write marks the changed settings of that
band for sending; the configuration sender sends one marked setting per cycle
on the shared bus, with the band's own ``cfg_valid``. A setting marked for band
D is kept marked while band D's input holds are asserted, and every band D
setting is marked again when its reset and holds are released at power-up, so
band D never runs with settings other than the register file's. Writes made
while band D is off are stored and applied after its next power-up.

A band configuration write that is performed in the core at least 64 cycles
before a canceller frame starts applies from that frame. A write performed less
than 64 cycles before a canceller frame start applies from that frame or the
next one; the order is free, so a testbench must not place a write there.


Top: isolation estimator
------------------------

Power integrators
~~~~~~~~~~~~~~~~~

The 64x64 memory holds, for each band ``b`` and subband ``k``, the averaged
output power and residual power, at address ``16 b + k`` (band A is 0): bits
[63:32] the output power word and [31:0] the residual power word. A word
``{E, M}`` stands for ``P = M * 2^E`` in units of ``2^-26``. It is normalized:
``E`` = 0 and ``M`` < ``2^26``, or ``E`` > 0 and ``M[25]`` = 1.

For each taken result, with the leak shift ``L`` (register ``LEAK``, 0 to 15,
reset 8), each of the two values is updated in 60-bit fixed point with 26
fraction bits:

``P' = P + (((p << 26) - P) >>> L)``

and renormalized: ``E = 0, M = P'`` when ``P'`` < ``2^26``, else
``E = msb(P') - 25`` and ``M = P' >> E`` (truncated). The 26 fraction bits keep
small averages unbiased, where a 32-bit integer average would stop moving for
differences under ``2^L``.

The integrator takes each band's results in the slot in which they arrive: the
four bands' results arrive together, so the memory does four read-modify-writes
in each 10-cycle slot (64 per frame) and leaves 32 cycles a frame for register
reads.

Carrier sums and logarithm
~~~~~~~~~~~~~~~~~~~~~~~~~~

A carrier is a group of subbands of one band, given by the band's carrier map
(``CARRIER_MAP_A`` to ``_D``, two bits a subband, reset 0, so every subband
belongs to carrier 0). Carrier ``4 b + c`` is carrier ``c`` of band ``b``.

The top evaluates every carrier once per grid frame. Evaluation ``E(g)`` uses
the results of the data frames that arrived in grid frame ``g``. It sums, for
each carrier, the updated values of the subbands whose results were taken, as
``S = sum of floor(P' / 2^16)`` (46-bit unsigned, value in units of
``2^-10``), separately for output and residual power. A band that did not
deliver all 16 results for grid frame ``g`` (not running, in reset, off, or
cut by the clamps) is not evaluated in ``E(g)``: its carriers count as invalid
and their validity counters restart.

``log16(S)`` gives ``10 log10`` in 1/16 dB, offset by a constant that cancels
in every ratio. For ``S`` = 0 it is 0 (the lowest code). Otherwise, with
``i = msb(S)`` and ``f`` the six bits below the leading one
(``f = (S << 6 >> i) - 64``, so bits below position 0 read as 0):

``L2 = 64 i + LG[f]``, ``LG[f] = round(64 log2(1 + f / 64))``

``log16(S) = (L2 * 3083 + 2048) >> 12``

3083/4096 approximates ``16 * 10 log10(2) / 64``. The table ``LG`` is in
``rtl/sfc_pkg.sv`` (``log2_fraction``).

Isolation and validity
~~~~~~~~~~~~~~~~~~~~~~

For carrier ``n`` in evaluation ``E(g)``:

* ``out16 = log16(S_out)`` and ``res16 = max(log16(S_res), RES_FLOOR)``.
* Isolation ``iso = out16 - res16`` (signed). A residual below the floor is
  replaced by the floor, so a carrier whose canceller has nothing to cancel
  gets a lower bound on its isolation and its gain can still rise.
* The validity counter counts consecutive evaluations with ``S_out`` > 0 and
  ``out16 >= OUT_FLOOR``, and restarts at 0 otherwise. It saturates at 255.
  The carrier is valid when the counter is at least ``VALID_FRAMES``. Validity
  thus rests on output power and adaptation time since the carrier's last
  restart.
* While its band is not evaluated, a carrier keeps the ``iso`` of its last
  evaluation (0 after a core reset), and reads valid 0 and counter 0.

A carrier's counter also restarts at 0 on any of these events of its band:
core reset, weight clear, a change of ``bypass``, unmute, band D power-up, and
a frame in which the band delivered an incomplete set of results.

Limiter
~~~~~~~

The applied gain ``G`` of each carrier (dB16, signed, reset ``START_GAIN``) is
set once per evaluation. Each carrier also keeps a rise counter ``R`` (0 to 15,
reset 0), the number of evaluations since its gain last rose.

* invalid: ``G = min(START_GAIN, REQ_GAIN[n])``;
* valid: ``T = min(REQ_GAIN[n], iso - MARGIN)``. If ``T < G``, then ``G = T``.
  Otherwise, if ``R`` = 15 and ``iso - MARGIN >= G + 3 STEP``, then
  ``G = min(T, G + STEP)``. Otherwise ``G`` is kept;
* then ``G`` is clamped to -768 to 767 (-48 dB to +48 dB);
* ``R`` restarts at 0 when the validity counter restarts or when the clamped
  new ``G`` of a valid carrier is above the old one. Otherwise it counts up to
  15 and stays there.

So the gain falls at once, rises by at most ``STEP`` in any 16 evaluations and
only while isolation minus margin stays two steps above the raised gain, and is
never above isolation minus margin once the carrier is valid. The reasons and
the time that the gain takes to rise are given under Gain rise below.

The linear gain is ``lin(G)``: ``q = (G * 5443) >>> 13`` (log2 in 1/64 units),
``i = q >>> 6``, ``f = q & 63``, ``X = EXP[f] = round(32768 * 2^(f/64))``, and
``lin = X >> (7 - i)`` rounded (``rnd(X, 7 - i)``) for ``i`` < 7, else
``X << (i - 7)``, then ``usat16``. The table ``EXP`` is in ``rtl/sfc_pkg.sv``
(``exp2_fraction``). ``lin(0) = 256``.

Each subband of the carrier gets ``lin(G)``. The gains of evaluation ``E(g)``
reach the bands during band cycles 0 to 90 of grid frame ``g + 3`` and are
applied from the canceller frame that starts at band cycle 96 of grid frame
``g + 3``, which is the canceller frame of the data frame that arrived in grid
frame ``g + 2``. The top sends every band's 16 gains in
every frame, also for bands that are not running, so a band always starts with
its carriers' start gains.

Gain rise
~~~~~~~~~

The isolation reading follows the weights behind ``|c|^2``, and three effects
make it differ from the coupling while the gain moves. The rise rule of the
limiter bounds the first, keeps the gain clear of the second and slows the
climb through the third.

Reference delay. The estimate ``c`` of data frame ``F`` is formed from the
references ``Y(F - d - t)``, which are ``d`` to ``d + TAPS - 1`` frames old, at
most 15 frames because ``d`` is at most ``16 - TAPS``. While the gain rises,
``|y|^2`` follows the new gain and ``|c|^2`` the gain of up to 15 frames
earlier, so the isolation reads high by the rise over that span, 10 to 12 dB
at 1 dB a frame and ``d`` = 10. Under the former rule, in which a valid carrier
rose by ``STEP`` in every evaluation, a -30 dB coupling read up to 12.4 dB high
(model, seed 1: isolation 681 against 482 at frame 34) and the gain reached 441
(27.6 dB), where isolation minus margin allows 242 (15.1 dB). With at most one
rise in 16 evaluations, every reference in ``c`` was formed at a gain at most
one ``STEP`` below the applied gain, so the reading is high by at most
``STEP``.

Adaptation noise. After a rise the isolation reads about 24 to 27 dB above the
gain at which the weights last settled (see Canceller), and the gain can rise
only as fast as that noise decays. A gain held right at isolation minus margin
is pulled down by the reading's spread from frame to frame, and so it may never
hold the requested gain. The room of two steps that a rise must leave keeps the
gain clear of the cap, so that once the gain has reached ``REQ_GAIN`` it stays
there. The cost is time: from 0 dB to 30 dB the gain takes about 1,900 to
2,700 frames (2.2 to 3.1 ms) at ``m`` = 8, ``TAPS`` = 3 and ``LEAK`` = 4.

Unlearned coupling. For a time after a restart the weights hold only part of
the coupling, so the isolation reads high. The rise rule lets the gain climb one
step in 16 evaluations during that time. With the ``VALID_FRAMES`` of 4 that
the bench uses, a coupling of -30 dB or weaker stays under its cap and -24 dB
comes within 1 dB of it. With ``VALID_FRAMES`` = 255, -18 dB stays under its
cap. Stronger coupling also needs a ``START_GAIN`` below isolation minus
margin, because an invalid carrier runs at ``START_GAIN``.

The closed-loop bench run (``closed_loop``, seed 9, commit 6cc3712) runs three
bands from reset with ``REQ_GAIN`` = 480 (30 dB), ``VALID_FRAMES`` = 4, ``LEAK``
= 4 and ``mu`` = 8. Frames count from the bench's read of ``STATUS`` that shows
the bands ready.

.. list-table::
   :header-rows: 1

   * - Band
     - Input
     - Coupling (its isolation minus margin)
     - Result
   * - A
     - noise, peak 512
     - -60.2 dB (723)
     - 480 reached at frame 2,130 and held
   * - B
     - noise, peak 512
     - -30.1 dB (242)
     - highest gain 176 (11.0 dB), isolation read 422 to 459 against 482, no full-scale output
   * - C
     - noise, peak 61 (weak carrier)
     - -60.2 dB (723)
     - 480 reached at frame 1,675

The reference model alone in the same loop (``tb/loop_model.sh``, band A, noise
peak 512, ``VALID_FRAMES`` = 4, seeds 1 to 8, 3,000 frames) compares the rule
with the former one, in which a valid carrier rose by ``STEP`` in every
evaluation. The gain figures are the highest gain minus the coupling's
isolation minus margin, in dB16, over the eight seeds.

.. list-table::
   :header-rows: 1

   * - Coupling
     - Former rule
     - Rise rule
   * - -60.2 dB
     - 480 reached at frames 945 to 1,504, held on 1 seed of 8
     - 480 reached at frames 1,908 to 2,731, held on 8 of 8
   * - -30.1 dB
     - +126 to +200
     - -66 to -34
   * - -24.1 dB
     - +224 to +301, full-scale output on 1 seed
     - -33 to +15
   * - -18.1 dB
     - +334 to +431, full-scale output on 8 seeds
     - +47 to +79 (-33 to -17 with ``VALID_FRAMES`` = 255, seeds 1 and 2)
   * - -12.0 dB and -6.0 dB
     - full-scale output on 8 seeds
     - +127 to +208 (``START_GAIN`` = 0 alone is +47 and +144), no full-scale output

Register capture
~~~~~~~~~~~~~~~~

The carrier sums read the carrier maps as each result is taken, so a map
written while a frame's results arrive splits that frame's sums between the old
and the new map. The limiter takes the registers ``REQ_GAIN``, ``MARGIN``,
``START_GAIN``, ``STEP``, ``OUT_FLOOR``, ``RES_FLOOR``, ``VALID_FRAMES`` and the
carrier maps (for the gains it sends) once per evaluation, at band cycle 128 of grid frame ``g + 2`` for ``E(g)``.
Band cycle ``c`` of grid frame ``g`` is top cycle ``t(8g) + 22 + c``, where
``t(n)`` is the cycle in which the input port register captured the window's
sample ``n`` (window cycle 0).
Events (weight clear, bypass change, unmute) are held until that capture. A
register write performed in the capture cycle is seen by the next evaluation.

The results of ``E(g)`` are written one carrier a cycle, carrier 0 first:
``ISOLATION[n]`` holds them from band cycle ``136 + n`` of grid frame ``g + 2``
and ``APPLIED_GAIN[n]`` from band cycle ``137 + n``. A register read that meets
that write returns the old or the new value; the order is free.


Latency
-------

The latency is counted from the input port register capturing ``x[n]`` to the
output port register presenting the output that carries ``x[n]``, in samples:

``latency = 63 + (T_IN + D_B + T_OUT) / 20 = 63 + (22 + 352 + 6) / 20 = 82``

63 samples are the composite filter delay of the symmetric 64-tap prototype
used for analysis and synthesis. The processing delay is 380 cycles (19
samples): the slot window (up to 20 cycles), the analysis and forward transform
after the frame's last sample, one canceller frame of 160 cycles with its 20
cycles of pipeline, the inverse transform and the first synthesis product. 
The specification's limit is 84 samples, so 2 samples are left as margin. The
latency is the same on every band and in every run, because every band uses
the same slots, frames and fixed schedule. A relock of ``p`` cycles (at most
19) delays the outputs of the 17 slots around it by ``p`` cycles on every band
(see Cycle timing at the ports). One relock keeps them below 83 samples, and
two in any three consecutive grid frames below 84. The source must not change
its phase more often.

The testbench measures it with a single non-zero input sample on a band in
bypass at unity gain: the output sample of largest magnitude comes exactly
``82 x 20`` cycles after the input, and the bench prints
``FIGURE latency_samples``.

Throughput is one sample per band every 20 cycles, because the 16 subband slots
of 10 cycles fill the 160-cycle frame exactly.


Memories
--------

Every memory sits behind a wrapper that ties ``A_DLY`` and ``B_DLY`` to 1 and
the BIST inputs to 0. Every memory output goes straight into a flop, because
the slow-corner read takes 5.2 to 5.4 ns of the 7.142 ns cycle.

.. list-table::
   :header-rows: 1

   * - Memory
     - Kit macro
     - Address
     - Word
   * - Reference history
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``16 (F mod 16) + k``
     - ``{Y.re, Y.im}``
   * - Weights
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``16 t + k``
     - ``{w.re, w.im}``
   * - Filter states
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - see below
     - two 16-bit parts, ``{re, im}``
   * - Power integrators (top)
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - ``16 b + k``
     - ``{output word, residual word}``

.. list-table:: Filter-state memory map
   :header-rows: 1

   * - Address
     - Content
   * - 0x00 to 0x3F
     - analysis input ``x[n]`` at ``n mod 64`` (sign-extended to 16 bits)
   * - 0x40 to 0xBF
     - synthesis values ``v_F[q]`` at ``0x40 + 16 (F mod 8) + q``
   * - 0xC0 to 0xDF
     - spectrum ``X[k]`` of data frame ``F`` at ``0xC0 + 16 (F mod 2) + k``
   * - 0xE0 to 0xFF
     - gain stage outputs ``Y_k(F)`` at ``0xE0 + 16 (F mod 2) + k``

The spectrum of data frame ``F + 1`` and the gain stage outputs of data frame
``F`` are live together from about 10 cycles after band frame ``F + 2``
starts, 31 words in all, so both pass through the state memory, double-buffered
by frame. The state memory then carries 216 of its 320 port cycles a frame:
8 sample writes, 64 analysis reads, 16 spectrum writes and reads each, 16 gain
output writes and reads each, 16 synthesis value writes and 64 synthesis reads.

The weight memory carries ``2 x 16 x TAPS`` accesses a frame (128 at ``TAPS`` =
4), the history ``16 x (TAPS + 1)``.


Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register port domain.
Both assert asynchronously and are released through a reset synchronizer in
their own domain. Each partition gets the synchronized core reset; band D gets
it combined with its sequencer's reset. Band D's sequencer, which is placed
beside band D, takes the synchronized core reset through one more register
there, which ``rst_n`` clears at once. It leaves reset one cycle after the rest
of the core domain, which no request can see, because a power request reaches it
through the register port's synchronizers several cycles later.

Inside each partition, ``rst_n`` reaches one register alone (``local_rst_n``),
which it clears at once and which releases the partition's own reset one cycle
after ``rst_n``. This gives the top 60% of the period on the partition's
``rst_n``, like every other partition port.

After its reset a partition clears its history and state memories (256 cycles,
both at once) and marks every weight as cleared, raises ``sts_ready`` and starts
data frame 0 at the next ``smp_frame``. It takes no gain or configuration beat
while in reset. After a core reset the top clears its 64 integrator words
(64 cycles) before it serves any register access.

A core reset alone (``rst_n``) resets the top's ``clk`` domain and all four
partitions: registers return to their reset values, the sample grid unlocks,
band D is powered down (its sequencer's output flops reset to off) and every
carrier is invalid. The register port domain keeps running. A request that is
pending or arrives during the core reset waits: ``reg_ack`` stays low until the
core reset has ended and the integrator words are cleared, and the request is
then served as if it had arrived then. A read of an integrator word in the first
cycle after the core reset ends therefore returns 0. This holds for an access
that the core has already served as well, while its acknowledge crosses to
``reg_clk``: the core reset, taken into ``reg_clk`` through a reset
synchronizer, clears the acknowledge synchronizer together with the core's
acknowledge, so the access completes only on the core's next acknowledge. A
write met so is performed again after the integrator clear, with the same
address and data.

A register port reset alone (``reg_rst_n``) resets the ``reg_clk`` domain's
control flops, but not the held address, write data and write flag, which have
no reset. The core finishes any access that it has already seen. After
``reg_rst_n`` is released, the port accepts no new request until the core's
acknowledge has returned low, so an access is either completed intact or has no
effect, and a write can never be turned into a write of other data or to
another register. ``reg_ack`` is low during the register port reset. A request
that is still high when the reset ends is taken as a new request and served
again, so a write held through the reset is performed once more with the same
address and data.


Band D power domain
-------------------

The UPF has domains PD_TOP (VDD) and PD_BAND_D (VDD_D, ``u_band_d``) at 1.2 V
with a shared VSS. Band D's outputs reach always-on logic only through
``iso_clamp``, one kit AND gate per output bit, placed at band D's east and west
edges and forced to 0 by the sequencer. Every input of band D, its clock and
reset included, is driven by a gate of the top that holds it at 0 while band D
is off; its clock passes a clock gate whose test enable is ``scan_en`` combined
with the power state. No buffer stands between a band D output pin and its
clamp.

Power-up, after a write of 1 to ``BANDD_CTRL.POWER_UP``:

1. ``pwr_d_en`` rises.
2. The sequencer waits for ``pwr_d_good`` through its two-stage synchronizer.
3. Band D's clock starts, with its reset asserted, for 16 cycles.
4. Reset and input holds are released. Band D's integrator words are cleared
   and every band D setting is marked for sending.
5. After a fixed 512 cycles, which covers band D's memory clearing, the clamps
   are released and the band is on. The release cannot wait on band D's
   ``sts_ready``, because that signal is clamped until then.

Band D's first estimator result comes at least 534 cycles after its reset is
released, so no result is cut at power-up. Its carriers restart their validity
counters at the release of the reset.

Power-down, after a write of 1 to ``BANDD_CTRL.POWER_DOWN``, runs in reverse on
consecutive cycles: clamps, then input holds and reset, then clock stop, then
``pwr_d_en`` low.

Step 2 starts at ``t + 2``, where ``t`` is the clock edge at which the first
synchronizer stage samples ``pwr_d_good`` high, and band D's clock runs from
``t + 3``. The loss path arms at ``t + 4``, once the synchronizer has shown the
first stage's samples at ``t + 1`` and ``t + 2`` high. If either is low, the
sequencer returns to step 1 at ``t + 3`` or ``t + 4`` with ``pwr_d_en`` high,
after one or two band D clock cycles with its reset asserted, and waits for
``pwr_d_good`` again. A pulse of ``pwr_d_good`` that the first stage samples
high fewer than three times in a row therefore only prolongs the wait.

If ``pwr_d_good`` falls while ``pwr_d_en`` is high and the sequencer is at
step 2 or later, band D is lost. Before the path arms, the fall counts once the
first stage samples it low, which is at ``t + 3`` or later; one first sampled
low at ``t + 3`` acts when the path arms at ``t + 4``. Once armed, a fall,
however short, acts through a reset synchronizer (asynchronous assertion) on
the sequencer's output flops: the clamps close, the input holds and band D's
reset assert, the clock stops and ``pwr_d_en`` falls in the same cycle. The
same reset's output sets ``BANDD_STATUS.LOST`` and disarms the path at the next
clock edge, or at the edge after it when the fall comes close to an edge, so
``LOST`` reads 1 within three cycles. While the loss reset is asserted, from
the fall until two cycles after ``LOST`` is set, a power-up request is ignored.
Band D then comes back only through a new power-up request, which also clears
``LOST``.

Scan and test mode
~~~~~~~~~~~~~~~~~~

The sequencer's flops are left out of the scan chains and hold their state while
``test_mode`` is 1, so shifting never moves the clamps or ``pwr_d_en``. Band D's
chains are shifted with band D powered up before ``test_mode`` is raised.
Band D's scan inputs are held at 0 and its scan outputs clamped like any other
port.


Test
----

The design has full scan, and every register bank with an enable is
clock-gated through ``clock_gate``, a wrapper around ``sg13g2_slgcp_1`` whose
test enable is ``scan_en``. Each partition has 8 chains with ports on its west
edge. At the top, chains 0 to 7 pass through bands A, B and C in series, chains
8 to 15 are band D's, chains 16 to 18 are the top's own in the ``clk`` domain
and chain 19 is the top's own in the ``reg_clk`` domain. No chain crosses a
power domain or mixes clocks, and none ends on a synchronizer's first stage.


Floorplan
---------

The figures of this section come from run flow-60 (layout made and signed off
at commit de2eb09), read from the final databases by ``make measure-layout``
(``runs/measure/layout_sfc_band_flow60.md`` and
``runs/measure/layout_retezat_sfc_flow60.md``).
Positions are distances from the core's edges. Both dies add 7.68 um to the
core on the west and east sides and 7.56 um on the south and north.

Partition
~~~~~~~~~

The partition's core is 2,064.00 um wide, the width of its memory row, and
960.12 um tall, the height that its placed area at 54% utilization needs
(``flow/sfc_band/floorplan.tcl``). The die is 2,079.36 x 975.24 um. The plan's
height of 650 um assumed 18,000 placed cells (see Sizes).

The three memories stand in a row along the north edge in R0, with their pins
facing south to the logic and 40 um between them and from the side edges.
Placement is blocked under the whole row and 8 um south of each memory.

.. list-table::
   :header-rows: 1

   * - Memory
     - Kit macro
     - Size (um)
     - From the west edge (um)
   * - Filter states
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 40.00
   * - Reference history
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 782.83
   * - Weights
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 1,239.47 (40.05 from the east edge)

Placement is left to the tools. In the final database of run release-1.0 the
registers of the analysis filterbank and the transform engine lie in the west
third, under the filter-state memory and near the sample input, and the
canceller's in the east half, under the history and weight memories and near
the east edge where its estimator and gain ports are. The synthesis output
crosses to the east pins through two pipeline stages.

The 149 signal pins are on Metal3, on the west and east edges below the memory
row, and signals route on Metal2 to Metal5. The grid has Metal1 rails,
TopMetal1 straps 2.2 um wide every 75.6 um, which are the partition's supply
pins (VDD, VSS), and Metal5 straps 2.0 um wide every 10 um that cross the
memories' Metal4 supply pins and join TopMetal1.

Top
~~~

The top's core is 2,379.36 x 4,362.12 um and its die 2,394.72 x 4,377.24 um.
The plan's core of 2,350 x 2,950 um was drawn before the partition grew. The four
partitions are stacked unmirrored with band D at the north, in channels that
hold no cells. The stack's foot is rounded down to the 3.78 um row grid, so band
D's north edge lies 0.48 um inside the core's north edge, and the south strip
is 400.68 um tall.

.. list-table::
   :header-rows: 1

   * - Region
     - As built (um)
   * - West column (partitions to the west edge)
     - 100.32 wide
   * - East column (partitions to the east edge)
     - 199.68 wide
   * - South strip (band A to the south edge)
     - 400.68 tall
   * - ``u_band_a`` to ``u_band_d``, south edges
     - 400.68, 1,395.92, 2,391.16 and 3,386.40
   * - Channels between the bands
     - 20.00
   * - 64x64 memory (``RM_IHPSG13_1P_64x64_c2_bm_bist``)
     - 784.48 x 64.36, 1,394.88 from the west edge and 200.00 from the east, 316.26 above the south edge, 20.06 under band A

The west column holds the input port registers, band D's input holds and the
clock root. The east column holds the output combiner, band D's clamps and one
pipeline stage for the estimator, gain and configuration buses at each band's
height, so that no top path is longer than about 1,000 um and every band sees
the same number of stages. The south strip holds the 64x64 memory, with its
pins facing south, and south of it the estimator, register port and register
file. The column hub, which registers the estimator results and the gain and
configuration buses between the estimator and the four column stages, is placed
at the foot of the east column, next to the estimator. Band D's sequencer is
placed in the west column at band D's south-west corner, next to the band D
reset, clock gate, input holds and clamps that it drives. From the south strip
each of these controls would cross the die twice on its way to band D and on to
a south pin, while its own inputs (``pwr_d_good``, the register
requests) tolerate the distance: one is asynchronous, the others are
register-to-register paths of a full cycle.

The east column is 200 um wide, because at 150 um the global route overflows
at band A's height, where the estimator's logic spills up beside the column's
buses. The south strip is 400 um tall, because at 250 um the estimator (about
460,000 um2 of cells) spills up the east column and its paths run 2 to 3 mm.

The east column carries each band's estimator results, 24 wires a band
(``est_valid``, ``est_sub``, ``est_beat``, ``est_data``), and two buses that the
four bands share with a valid per band: the gain bus (4-bit subband, 16-bit
value) and the configuration bus (4-bit address, 4-bit data).

The top's 244 signal pins on the west and east edges are on Metal3, each
sample lane at its band's height and ``clk``, ``rst_n``, ``in_valid`` and
``out_valid`` around the channel between bands B and C. The 121 pins on the
south edge are on Metal2. Signals route on Metal2 to TopMetal1, and clock nets from Metal4 to
TopMetal1. TopMetal2 carries only the supply straps, because the router lacks
the deck's rule TM2.bR on the space beside a strap.

The grid has TopMetal2 straps 16 um wide over everything, VDD and VSS in turn
every 30 um and 14 um apart, so that no strap comes within the 5.0 um that the
kit's TM2.bR asks beside a line wider than 5.0 um. They are joined
to the partitions' TopMetal1 pins, and TopMetal1 straps 6 um wide every
37.8 um over the columns and the south strip, joined to the Metal1 rails by via
stacks two cuts wide. Metal5 straps cross the 64x64 memory's Metal4 supply
pins and join the south strip's TopMetal1 straps. Over band D the TopMetal2
straps carry VDD_D and VSS. The core grid's TopMetal1 pieces that pdngen leaves
in a channel under a TopMetal2 strap are taken out, because they would break
TM1.b against the channel's ground bridges. On the grid of run flow-60 the step
finds none. VDD enters at six taps, two
over the middle of the south strip and two each over bands B and C, and VDD_D
at four taps over band D. The taps' positions are listed in
``signoff/retezat_sfc.toml``.

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

Each level has its own tree. The partition's is built by the flow's clock tree
stage from ``sg13g2_buf_8`` under a ``sg13g2_buf_16`` root. The top's is built
by ``flow/retezat_sfc/clock_tree.tcl`` from ``sg13g2_buf_16``, with early
branches padded, and it reaches the four partition clock pins and the top's own
registers. Band D's clock passes the top's clock gate. Latency below is the
rising edge's source and network latency at the registers of that level, on
sign-off's extraction of run flow-60.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Slow corner (ns)
     - Fast corner (ns)
   * - Partition
     - ``clk``
     - 2.000 to 2.670 (spread 0.670)
     - 0.856 to 1.146 (spread 0.290)
   * - Top
     - ``clk``
     - 2.614 to 3.481 (spread 0.867)
     - 1.183 to 1.639 (spread 0.456)
   * - Top
     - ``reg_clk``
     - 0.986 to 1.251 (spread 0.265)
     - 0.418 to 0.528 (spread 0.110)

.. list-table:: Arrival of ``clk`` at the partition clock pins, run flow-60
   :header-rows: 1

   * - Pin
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``u_band_a/clk``
     - 1.029 to 1.138
     - 0.453 to 0.501
   * - ``u_band_b/clk``
     - 0.982 to 1.086
     - 0.429 to 0.474
   * - ``u_band_c/clk``
     - 1.049 to 1.159
     - 0.458 to 0.507
   * - ``u_band_d/clk``
     - 0.913 to 1.009
     - 0.411 to 0.454

``make clock-report-top`` reads the same pin arrivals within 1 ps. A register
inside a partition thus sees ``clk`` about 2.9 to 3.8 ns after the top's pin at
the slow corner, the sum of the pin's arrival and the partition's own latency
(an estimate, because the partition's figure was read with its own clock pin as
the source). Sign-off of run flow-60 reads a ``clk`` latency of 3.07 ns at the
slow corner with 0.56 ns of skew and 0.29 ns of port skew at the top, and
2.32 ns, 0.44 ns and 0.22 ns in the partition.


Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
     - Derivation
   * - Latency
     - 82 samples (limit 84)
     - filter delay 63 samples, processing 380 cycles (19 samples)
   * - Throughput
     - one sample per band every 20 cycles
     - 16 subband slots of 10 cycles per 160-cycle frame
   * - Static IR drop
     - 2% at 1.25 times peak power
     - 1.6% at peak power, 1.0% at the top and 0.6% in the partition
   * - Partition utilization
     - 54%
     - standard cells and memories over the partition's core
   * - Memory read
     - 1.2 ns left
     - 7.142 - 0.2 uncertainty - 5.4 read x 1.05 derate - setup
   * - Sample input
     - 3.3 ns
     - 7.142 - 3.6 - 0.2; the port register sits at the pins
   * - Sample output
     - 3.7 ns
     - 7.142 - 3.2 - 0.2; the port register sits at the pins
   * - Partition boundary
     - 60% of the period to the top
     - every partition port goes straight to or from a flop

Sign-off's ir check solves each rail at the power of the workload window and applies no factor, so its
``ir_drop_pct`` limits hold the shares at peak power: 1.0% for the top and 0.6% for the partition. A static drop
is linear in the currents, so these become 1.25% and 0.75% at 1.25 times peak power, and they add up to the 2%
limit. ``make acceptance-ir`` scales each sign-off drop by 1.25 and compares it, and the sum of the partition's and
the top's drop on each rail, with those figures. The workload window is the part of the workload run in which all
four bands carry full-scale noise and every subband adapts (``[power]`` in ``signoff/*.toml``).

Sizes
~~~~~

The first estimates were 18,000 placed cells a partition and 11,000 of the
top's own. The partition's multipliers alone (two 18x16 and two 16x16 real,
one complex for the transform, two pools of three 32x16 and 16x16 products in
the canceller) take about 22,000 cells in this library, so those figures are
not reachable without cutting function. The planned sizes are now the measured
ones below. Sign-off holds the logic cells after synthesis (buffers and ties
aside) under 1.5 times the locked figures of 36,000 for the partition and
22,000 for the top, and the die areas under the goals of
``signoff/*.limits.toml``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First estimate
     - Partition
     - Top's own
     - Source
   * - Cells by unit, hierarchy kept
     -
     - 38,765
     - 17,905
     - ``scripts/unit_cells.sh``, typical Liberty, estimate
   * - Cells, same mapping flattened
     -
     - 36,766
     - 17,907
     - ``scripts/unit_cells.sh``, typical Liberty, estimate
   * - Cells after the flow's synthesis
     -
     - 90,466 (43,362 without buffers and ties)
     - 25,309 (23,348)
     - ``1_synth_stat.txt`` and sign-off, flow-60
   * - Flops
     -
     - 6,376
     - 6,723
     - sign-off, flow-60
   * - Cells placed
     - 18,000 and 11,000
     - 48,845
     - 30,374
     - placement, flow-60
   * - Cells in the final database (no fill or decap)
     -
     - 51,792
     - 34,416
     - ``make measure-layout``, flow-60
   * - Utilization, cells and macros over the core
     - 54% (partition)
     - 53.4% placed, 57.0% final
     - 86.1% final
     - placement and ``make measure-layout``, flow-60
   * - Die area (um2)
     -
     - 2,027,875 (goal 2,040,000)
     - 10,482,264 (goal 10,500,000)
     - ``make measure-layout`` and sign-off, flow-60

The counts differ by stage for these reasons:

* The hierarchical count maps each unit on its own, so no logic is shared or
  removed across a unit's boundary. Flattened, the same mapping removes 44 of
  the partition's flops and about 2,000 of its cells, and 87 of the top's flops
  at about the same cell count.
* The flow maps the flattened design with ABC's area script and a 7,142 ps
  delay target on the slow Liberty. That mapping adds 47,093 buffers to the
  partition and 1,910 to the top, and its logic cells number 18% and 28% more
  than the typical-corner mapping without a target.
* The floorplan stage removes the mapping's buffers, gives each tie load a
  tie of its own and swaps every flop for its scan twin. Placement shares the
  ties again and adds the reset and scan enable trees, the port buffers and the
  buffers of design and setup repair.
* The clock tree, hold repair, the diodes beside the input ports and the two
  ECO rounds add the rest of the final count.

Cells by unit
~~~~~~~~~~~~~

``scripts/unit_cells.sh`` at commit 54b2c08 writes the full table of both
levels into ``runs/unit_cells.rst``. Grouped as in the first estimate, it
gives:

.. list-table:: Partition, hierarchy kept (estimate, typical Liberty)
   :header-rows: 1

   * - Group
     - Units
     - First estimate
     - Cells
   * - Analysis
     - ``analysis_fb``, two ``split_multiplier``
     - 2,000
     - 5,145
   * - Transform
     - ``fft16``
     - 3,500
     - 5,459
   * - Canceller
     - ``canceller``, ``canceller_estimate``, ``canceller_update``, their four ``product_pool``, ``band_config``
     - 7,500
     - 18,475
   * - Gain and powers
     - ``gain_bank``, the gain stage's two ``product_pool`` and the squares' one
     - 1,500
     - 4,471
   * - Synthesis
     - ``synthesis_fb``
     - 2,000
     - 4,445
   * - Control
     - ``state_memory_ctrl``, ``band_sequencer``, 78 ``clock_gate``, the partition's own logic, memory wrappers
     - 1,500
     - 770
   * - Total
     -
     - 18,000
     - 38,765

.. list-table:: Top's own logic, hierarchy kept (estimate, typical Liberty)
   :header-rows: 1

   * - Group
     - Units
     - First estimate
     - Cells
   * - Estimator
     - ``isolation_estimator``, ``power_integrator``, ``prefix_adder``, ``carrier_sums``, ``log_unit``, ``gain_limiter``, ``linear_gain``, memory wrapper
     - 5,000
     - 13,632
   * - Register port and file
     - ``reg_port``, ``reg_file`` with its 32 ``gated_register``
     - 3,000
     - 1,865
   * - Sequencing, ports, clamps and column stages
     - ``input_stage``, ``input_hold``, ``sample_sequencer`` with its three ``event_counter``, ``output_combiner``, ``iso_clamp``, ``column_stage``, ``column_hub``, ``config_sender``
     - 2,500
     - 2,089
   * - Power sequencer, resets and synchronizers
     - ``bandd_sequencer``, ``reset_sync``, ``sync_2ff``, the top's own logic
     - 500
     - 123
   * - Clock gates
     - 196 ``clock_gate``
     -
     - 196
   * - Total
     -
     - 11,000
     - 17,905

The estimator holds 4,988 of the top's 6,730 flops in this mapping, most of
them in the carrier sums (2,426) and the limiter (1,363).


Cycle timing at the ports
-------------------------

The testbench compares the design with the reference model cycle by cycle at
the top's ports, so the following counts are exact. Cycles are ``clk`` cycles;
cycle 0 of a reset release is the first cycle in which ``rst_n`` is sampled
high.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - ``rst_n`` high at the top port (cycle 0)
     - each running partition's ``rst_n`` high
     - 3
   * - ``rst_n`` high at the top port (cycle 0)
     - first cycle in which ``in_valid`` is taken; ``in_valid`` in cycles 0 and 1 is ignored
     - 2
   * - partition ``rst_n`` high (its cycle 0)
     - its reset stage released in cycle 1, memory clearing in its cycles 2 to 257, ``sts_ready`` high
     - 259
   * - ``sts_ready`` high
     - data frame 0 starts at the first ``smp_frame`` held in that cycle or later
     -
   * - input port register captures the sample of window cycle 0 of grid frame ``g``
     - the partitions hold it with ``smp_frame`` (band cycle 0 of grid frame ``g``)
     - 22 (``T_IN``)
   * - partition ``bo_*`` presents ``y_out[n]``
     - output port register presents it with ``out_valid``
     - 6 (``T_OUT``)
   * - ``pwr_d_good`` sampled high by the first synchronizer stage (cycle ``t``)
     - band D clock running with reset asserted
     - ``t + 3``
   * - band D clock start
     - band D reset and input holds released
     - 16
   * - band D reset released
     - clamps released, band D on
     - 512

``out_valid`` is asserted once per slot, 380 cycles after the input port
register captured window cycle 0 of that slot's window, whether or not a sample
arrived in the window. A lane shows 0 while its band is muted, and in each slot
for which its band presented no ``y_out`` 6 cycles before ``out_valid``: while
the band is not started, in reset or off, and before it has produced ``y_out``
for that slot.

A relock of ``p`` cycles at the end of grid frame ``g`` moves the partitions'
band frames by ``p`` cycles from grid frame ``g + 1`` on, and the output slots
move with them. Windows are numbered ``8 g' + j`` for slot ``j`` of grid frame
``g'``. The slots of the 17 windows ``8 g - 9`` to ``8 g + 7`` come ``380 + p``
cycles after window cycle 0 of their window, and from window ``8 g + 8`` on the
slots are again 380 cycles after the new grid's windows. Where the windows of
relocks at the ends of nearby grid frames overlap, their offsets add. The gap
between the slots of windows ``8 g - 10`` and ``8 g - 9`` is therefore
``20 + p`` cycles. Every output that a band makes reaches its lane.

The register port's timing is not cycle exact, because the handshake crosses
clock domains. A write is performed in the core at some cycle between the
cycle in which the core can first see ``reg_req`` high and the cycle before
``reg_ack`` rises at the port. Where a rule above depends on the cycle of a
write, a testbench places the write so that the whole interval falls on one
side of the rule's boundary.

Verification
------------

The reference model (``model/sfc_model.sv``) implements this document at the
frame level: the sample sequencer's rules, analysis, transform, canceller,
synthesis, integrators, logarithm, validity and limiter, with the frame
offsets given above. The self-checking testbench (``tb/``) drives the top,
compares every output sample and the limiter's registers with the model, and
measures throughput and latency. The partition is tested where it stands, in
the top's testbench.
