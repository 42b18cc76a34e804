Retezat-SFC integration notes
=============================

Retezat-SFC is delivered as the hard block ``retezat_sfc`` with its own supply
taps: VDD at six points over bands A to C and the south strip, VDD_D at four
points over band D, and a shared VSS, all on TopMetal2. This note tells you what
the chip needs around it. Ports and registers are in the Retezat-SFC interface,
the function in the Retezat-SFC specification.

Views
-----

``make`` builds every view from the repository. The flow writes them under
``build/`` (a link to a cache folder, never committed).

.. list-table::
   :header-rows: 1

   * - View
     - Where
   * - RTL
     - ``rtl/`` (file list in ``designs/retezat_sfc.json``)
   * - Constraints
     - ``constraints/retezat_sfc.sdc`` (modes ``func``, ``bandd_off``, ``shift``), ``constraints/sfc_band.sdc``
   * - Power intent
     - ``upf/retezat_sfc.upf``
   * - Partition abstract and timing views
     - ``build/sfc_band/sfc_band.lef`` and ``sfc_band_{slow,typ,fast}.lib``
   * - Netlists, databases, GDS
     - ``build/<level>/``

The partition's timing views are written from its routed database with
extracted parasitics and the propagated clock tree, one corner a session.

Antenna protection
------------------

Every input port of the block that is no clock source has an
``sg13g2_antennanp`` diode beside its pin, inside the block, and so has every
input of the partition ``sfc_band``, so that the wires that join the pin from
outside reach a diode within the block's own routing.
The block's abstract carries no antenna values, so a chip-level antenna repair
does not see the gates behind the pins; check the chip's GDS with a deck that
counts a diode only where a wire at or below the level in question joins it
(``tests/antenna_strict``). The clock inputs ``clk`` and ``reg_clk`` have no
diode: protect their nets at the chip.

Supplies and power-up
---------------------

Both domains run at 1.2 V. VDD must be up before VDD_D. Band D is off after a
core reset. To use it, write ``BANDD_CTRL.POWER_UP``; the block raises
``pwr_d_en``, and the board's switch must answer with ``pwr_d_good`` once VDD_D
is within its range. ``pwr_d_good`` may change at any time; a fall without a
request closes the clamps, stops band D and sets ``BANDD_STATUS.LOST``. Leave
``pwr_d_good`` low on a three-operator install.

Clocks and resets
-----------------

``clk`` (140 MHz) and ``reg_clk`` (20 MHz) are asynchronous to each other. Both
resets may assert at any time and are released inside the block through its own
synchronizers. Keep ``scan_en`` and ``test_mode`` low in functional use.

Scan
----

The 20 chains shift at up to 25 MHz: chains 0 to 7 run through bands A, B and C
in series (about 2,390 flops each), chains 8 to 15 through band D (797), chains
16 to 18 through the top's ``clk`` registers (2,119) and chain 19 through its
``reg_clk`` registers (80), in the placed top of run flow-28. The chain ports
are timed at half the shift period outside in shift mode and at a tenth of the
core period in the functional modes, where they carry nothing that the board
uses. Band D's chains shift only with band D powered up: power it up through
``BANDD_CTRL`` in functional mode, then raise ``test_mode``, which holds the
sequencer. The reset registers are not on any chain and hold their released
value while ``rst_n`` and ``reg_rst_n`` are high.

Programming
-----------

After the core reset, wait for ``STATUS`` bit 5 (integrator clear done) and the
band ready bits, then write the carrier maps, requested gains and band settings.
The defaults give every subband of a band to carrier 0, a margin of 15 dB, a
start gain of 0 dB and a step of 1 dB a frame, with every band adapting at a
step size of ``2^-10``.

Sample interface
----------------

Give ``in_valid`` once every 20 cycles, on all four lanes at once. The block
tolerates a one-sample slip, a missing and a doubled sample (counted in
``SMP_*``); a change of phase takes effect at the next frame boundary. The
output appears 82 samples later on every lane, with ``out_valid`` once every
20 cycles.
