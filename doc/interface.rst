Retezat-SFC interface
=====================

This document gives every port and register of ``retezat_sfc`` and of its band
partition ``sfc_band``, with the outcome wherever two requests can meet on one
address or resource. The function behind them is in the Retezat-SFC
specification.


Top ports
---------

Every data port is driven and loaded like an ``sg13g2_buf_4`` with 10 fF.
Sample ports are valid-only streams: there is no back-pressure. Pins on the
west and east edges are on Metal3 and pins on the south edge on Metal2 (run
flow-52).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - west
     -
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - core reset, active low, asserted asynchronously
   * - ``in_valid``
     - in
     - 1
     - west
     - ``clk``
     - one sample on all four lanes; expected once every 20 cycles
   * - ``in_a_re``, ``in_a_im`` ... ``in_d_re``, ``in_d_im``
     - in
     - 14 each
     - west, at each band's height
     - ``clk``
     - input samples, two's complement; input delay 3.6 ns
   * - ``out_valid``
     - out
     - 1
     - east
     - ``clk``
     - one output sample on all four lanes, once per slot
   * - ``out_a_re``, ``out_a_im`` ... ``out_d_re``, ``out_d_im``
     - out
     - 16 each
     - east, at each band's height
     - ``clk``
     - output samples; output delay 3.2 ns
   * - ``reg_clk``
     - in
     - 1
     - south
     -
     - register port clock, 20 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - south
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - south
     - ``reg_clk``
     - request, four-phase; input delay 20 ns
   * - ``reg_we``
     - in
     - 1
     - south
     - ``reg_clk``
     - 1 for a write; stable while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 8
     - south
     - ``reg_clk``
     - word address; stable while ``reg_req`` is high
   * - ``reg_wdata``
     - in
     - 32
     - south
     - ``reg_clk``
     - write data; stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - south
     - ``reg_clk``
     - acknowledge, four-phase; output delay 20 ns
   * - ``reg_rdata``
     - out
     - 32
     - south
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``pwr_d_good``
     - in
     - 1
     - south
     - async
     - VDD_D is up, from the board switch
   * - ``pwr_d_en``
     - out
     - 1
     - south
     - ``clk``
     - enables the board switch of VDD_D
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - scan shift enable; also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - south
     -
     - test mode; holds band D's sequencer
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - south
     -
     - chains 0-7 through bands A, B, C; 8-15 band D; 16-18 top ``clk``; 19 top ``reg_clk``


Register port
-------------

The port is a four-phase handshake in the ``reg_clk`` domain. You raise
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The design
performs the access in the ``clk`` domain and raises ``reg_ack``; for a read
``reg_rdata`` is valid while ``reg_ack`` is high. You then lower ``reg_req``,
and the design lowers ``reg_ack``. A new request may start once ``reg_ack`` is
low. Addresses are word addresses; unlisted addresses read 0 and ignore writes.

An access takes a few ``clk`` and ``reg_clk`` cycles for the crossing. A read of
an integrator word waits for one of the 32 free memory cycles of a frame, so it
can take up to 160 ``clk`` cycles longer.


Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - R
     - [31:0]
     - 0x53464301
     - design identifier
   * - 0x01
     - ``STATUS``
     - R
     - [3:0] band ready (A to D), [4] grid locked, [5] integrator clear done
     - 0
     - band ready is ``sts_ready`` as seen behind band D's clamps
   * - 0x02
     - ``MUTE``
     - RW
     - [3:0] mute of bands A to D
     - 0
     - a muted lane outputs 0; clearing a bit is an unmute event
   * - 0x03
     - ``WEIGHT_CLEAR``
     - W
     - [3:0] bands A to D
     - reads 0
     - a 1 sends a weight clear to that band
   * - 0x04
     - ``BANDD_CTRL``
     - W
     - [0] ``POWER_UP``, [1] ``POWER_DOWN``
     - reads 0
     - band D power requests; with both set, ``POWER_DOWN`` wins
   * - 0x05
     - ``BANDD_STATUS``
     - R
     - [2:0] state, [3] ``LOST``, [4] ``pwr_d_en``, [5] ``pwr_d_good`` synchronized
     - 0
     - state 0 off, 1 waiting for ``pwr_d_good``, 2 clock on in reset, 3 clearing, 4 on; every field reads the sequencer one ``clk`` cycle late
   * - 0x06
     - ``LEAK``
     - RW
     - [3:0]
     - 8
     - integrator leak shift ``L``
   * - 0x07
     - ``MARGIN``
     - RW
     - [9:0], dB16
     - 240 (15 dB)
     - stability margin
   * - 0x08
     - ``START_GAIN``
     - RW
     - [11:0], dB16, signed
     - 0
     - gain while a carrier is invalid
   * - 0x09
     - ``STEP``
     - RW
     - [7:0], dB16
     - 16 (1 dB)
     - largest gain rise a frame
   * - 0x0A
     - ``OUT_FLOOR``
     - RW
     - [11:0], log16 code
     - 482
     - output power floor for validity (482 is a summed power of 1 LSB^2)
   * - 0x0B
     - ``RES_FLOOR``
     - RW
     - [11:0], log16 code
     - 482
     - floor of the residual power in the isolation
   * - 0x0C
     - ``VALID_FRAMES``
     - RW
     - [7:0]
     - 64
     - frames of output power above the floor before a carrier is valid
   * - 0x0D
     - ``SMP_CLEAR``
     - W
     - any
     - reads 0
     - clears the three sample counters
   * - 0x0E
     - ``SMP_EMPTY``
     - R
     - [15:0]
     - 0
     - windows without a sample
   * - 0x0F
     - ``SMP_DROPPED``
     - R
     - [15:0]
     - 0
     - second samples in a window
   * - 0x10
     - ``SMP_RELOCKS``
     - R
     - [15:0]
     - 0
     - grid relocks
   * - 0x18 to 0x1B
     - ``BAND_CFG_A`` to ``_D``
     - RW
     - [3:0] ``mu``, [7:4] ``d``, [8] ``adapt``, [9] ``bypass``
     - 0x1AA
     - band settings, read back as written; the partitions take ``d`` as 1 to 13 (``16 - TAPS``), 0 as 1 and larger values as 13
   * - 0x1C to 0x1F
     - ``CARRIER_MAP_A`` to ``_D``
     - RW
     - [2k+1:2k] carrier of subband ``k``
     - 0
     - carrier map
   * - 0x20 to 0x2F
     - ``REQ_GAIN[n]``
     - RW
     - [11:0], dB16, signed
     - 0
     - requested gain of carrier ``n = 4 b + c``
   * - 0x30 to 0x3F
     - ``APPLIED_GAIN[n]``
     - R
     - [11:0] ``G`` (dB16, signed), [31:16] ``lin(G)``
     - ``G`` = 0, ``lin`` = 256
     - applied gain of carrier ``n``
   * - 0x40 to 0x4F
     - ``ISOLATION[n]``
     - R
     - [12:0] ``iso`` (signed), [16] valid, [31:24] validity counter
     - 0
     - last evaluation of carrier ``n``
   * - 0x80 to 0xFF
     - ``INTEGRATOR``
     - R
     - [31:0] ``{E, M}``
     - 0
     - ``0x80 + 2 (16 b + k)``: output power of band ``b``, subband ``k``; ``+ 1``: residual power

Signed fields are read back as written, without sign extension.


Where requests meet
-------------------

The register port serves one access at a time, and a new request waits until
the core's acknowledge of the previous one has returned low. Two accesses
therefore never meet in the core, and a write and a read of one register never
fall in the same cycle. The registers that you write are written by the port
alone, and the registers that the design updates are read-only, except the
sample counters, which ``SMP_CLEAR`` clears.

.. list-table:: Register port and register file
   :header-rows: 1

   * - Case
     - Outcome
   * - A sample counter event and ``SMP_CLEAR`` in one cycle
     - the clear wins and the counter reads 0
   * - A read of ``STATUS``, ``BANDD_STATUS``, a sample counter, ``APPLIED_GAIN``, ``ISOLATION`` or an integrator word in the cycle in which the design updates it
     - returns the old or the new value, and the order is free. The fields of one word change in the same cycle, so a word never mixes two evaluations, but two words read one after the other can.
   * - A read of an integrator word while the integrator updates the memory
     - updates and clears take the memory first, and the read waits for a free cycle. A read that falls between a word's update read and its write-back returns the old value, and the order is free.
   * - A read of an integrator word while band D's words are cleared at its power-up
     - waits until the clear ends (16 words)
   * - A request pending or raised while the core is in reset
     - waits, and is served after the core reset ends and the integrator words are cleared
   * - A request raised in the first ``reg_clk`` cycle after the core reset ends
     - waits for the integrator clear, then served; a read of an integrator word returns 0
   * - ``reg_rst_n`` asserted with an access in flight
     - ``reg_ack`` is held low and the held address and data are not reset. The core sees an access from the first ``clk`` edge after the port accepts it, which is the second ``reg_clk`` edge that samples ``reg_req`` high unless an earlier acknowledge is still returning or the register port reset has just ended (next row). A register port reset that asserts before that ``clk`` edge may cancel the access; one that asserts after the next ``clk`` edge lets it finish. An access is performed intact if at all. An integrator read whose request falls ends without an acknowledge.
   * - A request raised in the first ``reg_clk`` cycles after the register port reset ends
     - served once the core's acknowledge of any earlier access has returned low; a request that was still high through the reset is served again

.. list-table:: Settings and the evaluation
   :header-rows: 1

   * - Case
     - Outcome
   * - A write of ``REQ_GAIN``, ``MARGIN``, ``START_GAIN``, ``STEP``, the floors or ``VALID_FRAMES`` while an evaluation uses it
     - the evaluation uses the value taken at its capture cycle (band cycle 128 of grid frame ``g + 2`` for ``E(g)``). A write in the capture cycle is seen by the next evaluation.
   * - A write of a carrier map while a frame's results arrive
     - the carrier sums read the map as each result is taken, so that frame's sums are split between the old and the new map. The gains sent use the map taken at the capture cycle.
   * - An event (weight clear, change of ``bypass``, unmute, band D power-up) in the capture cycle
     - taken at the next capture
   * - A write of ``LEAK`` while results are being integrated
     - each update uses the old or the new shift, and the order is free
   * - A write of ``MUTE`` close to an output slot
     - that slot's samples are muted or not, and the order is free
   * - A write of ``BAND_CFG`` or ``WEIGHT_CLEAR`` within 64 cycles before a band's canceller frame starts
     - applies from that frame or the next, and the order is free. A write at least 64 cycles before applies from that frame.
   * - A write that changes a setting while its earlier change waits to be sent or is being sent
     - never overtaken: the sender reads the register file's value when it sends, and the new change is sent after the old one

.. list-table:: Shared buses and the estimator
   :header-rows: 1

   * - Case
     - Outcome
   * - Settings of several bands marked at once
     - sent one a cycle on the shared configuration bus, lowest first: band A's ``mu``, ``d``, ``adapt``, ``bypass``, then bands B, C and D, then the weight clears of bands A to D
   * - Gains of the four bands
     - sent one a cycle on the shared gain bus, band A's 16 subbands first, then bands B, C and D, every frame
   * - Results of the four bands in one slot
     - each band's beats are collected in registers of its own and the memory is updated in the order A, B, C, D within the slot, so no result is lost
   * - A result with a missing or out-of-order beat
     - dropped. The band is not evaluated for that grid frame and its carriers' validity counters restart

.. list-table:: Band D power
   :header-rows: 1

   * - Case
     - Outcome
   * - ``POWER_UP`` and ``POWER_DOWN`` in one write
     - ``POWER_DOWN`` wins
   * - ``POWER_UP`` while band D is powering up or on
     - ignored
   * - ``POWER_UP`` while band D is powering down
     - ignored, because the power-down ends within 4 cycles, far sooner than the next write can arrive
   * - ``POWER_DOWN`` while band D is powering up
     - the sequence runs down from the step it had reached
   * - ``POWER_UP`` while a loss of ``pwr_d_good`` is being taken, from the fall until 2 cycles after ``LOST`` is set
     - ignored, and ``LOST`` stays 1, so write it again
   * - Band D register writes (``BAND_CFG_D``, ``WEIGHT_CLEAR`` bit 3) while band D is off
     - stored. ``BAND_CFG_D`` is sent at the next power-up, and a weight clear is dropped because band D's weights start cleared
   * - A setting for band D sent as its holds close
     - lost at the holds. Every band D setting is sent again when its reset and holds are released at the next power-up
   * - Gains for band D while its holds are closed
     - lost, and made good because the top sends every band's gains in every frame
   * - An estimator result cut by band D's clamps
     - dropped, as a result with a missing beat
   * - Band D's output lane when the clamps close
     - a sample that band D presented before they closed still appears, at an ``out_valid`` up to 5 cycles later; every later ``out_valid`` shows 0
   * - ``STATUS`` bit 3 when the clamps close
     - reads 0 from the next cycle
   * - Band D's integrator words while band D is off
     - kept, and cleared when band D's reset is released at the next power-up


Partition ports
---------------

Every partition input but the clock and the test controls goes straight to a
flop, ``rst_n`` to the reset stage alone, and every output comes straight from
a flop. The partition's constraints give the top 60% of the period on each
boundary path. The partition's 149 pins are on Metal3 (run flow-52).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - west
     - core clock (band D's passes the top's clock gate)
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronized core reset, asynchronous assertion
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - west
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - west
     - scan chains
   * - ``smp_valid``, ``smp_frame``
     - in
     - 1 each
     - west
     - sample of the slot; first sample of a frame
   * - ``smp_re``, ``smp_im``
     - in
     - 14 each
     - west
     - sample
   * - ``bo_valid``
     - out
     - 1
     - east
     - output sample valid
   * - ``bo_re``, ``bo_im``
     - out
     - 16 each
     - east
     - output sample
   * - ``est_valid``, ``est_sub``, ``est_beat``, ``est_data``
     - out
     - 1, 4, 2, 16
     - east
     - estimator result beats
   * - ``gain_valid``, ``gain_sub``, ``gain_val``
     - in
     - 1, 4, 16
     - east
     - pending gain of a subband, Q8.8
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 4, 16
     - east
     - band setting
   * - ``sts_ready``
     - out
     - 1
     - east
     - memory clearing done after reset

At the top the gain and configuration buses are shared by the four bands, each
band with its own ``gain_valid`` and ``cfg_valid``. The top drives
``cfg_data[15:4]`` with 0, since no setting is wider than 4 bits.

The partition takes no gain or configuration beat while it is in reset. At the
canceller frame start (band cycle 96) these rules hold:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A ``gain_valid`` beat in the frame start cycle
     - written to the pending gain after the copy, so it applies from the next frame
   * - A beat of ``mu``, ``adapt``, ``bypass`` or a weight clear in the frame start cycle
     - applies from the next frame
   * - A beat of ``d``
     - taken for a frame if the partition's input flops hold it by canceller cycle 144 (slot 14, cycle 4) of the canceller frame before it, which is band cycle 80 when band frames have 160 cycles, because the references of subband 0 are prepared a slot ahead. A later beat applies from the frame after.
   * - Two beats of one setting before a frame start
     - the later one applies
