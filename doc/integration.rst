Retezat-SFC integration notes
=============================

Retezat-SFC is delivered as the hard block ``retezat_sfc``: four band
partitions stacked in a column with band D at the north, a west column of
input registers, an east column of output registers and bus stages, and a
south strip with the isolation estimator, its memory and the register port.
Band D is on its own supply (VDD_D), which the board switches. This note tells
you what the chip needs around the block. Ports and registers are in the
Retezat-SFC interface, the function and floorplan in the Retezat-SFC
specification. Figures name the run that made them. The layout of run flow-60
was made by ``make signoff`` at commit de2eb09. Both levels were signed off in
that run at the same commit and end in SIGNOFF PASS.


Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value (run flow-60)
   * - Die
     - 2,394.72 x 4,377.24 um (10,482,264 um2), origin at the south-west corner
   * - Core
     - 2,379.36 x 4,362.12 um, 7.68 um inside the die on the west and east sides and 7.56 um on the south and north
   * - Routing inside the block
     - signals on Metal2 to TopMetal1, Metal1 for the rails, TopMetal2 only for the grid's straps over the whole block
   * - Signal pins, west and east edges
     - 244 on Metal3 (115 west, 129 east)
   * - Signal pins, south edge
     - 121 on Metal2, between x = 100.8 and 2,095.7 um
   * - Supply pins
     - VDD, VDD_D and VSS on the TopMetal2 straps
   * - North edge
     - no pins

The pins were read from run release-1.0's views. The floorplan script that
places them has not changed since, and in the final database of run flow-60 the
signal pins span the same ranges. Each sample lane enters on the west edge and
leaves on the east edge at its band's height, within about 27 um of each other:

.. list-table::
   :header-rows: 1

   * - Pins
     - y (um), run release-1.0
   * - ``in_a_*``, ``out_a_*``
     - 1,356.6 to 1,383.5
   * - ``in_b_*``, ``out_b_*``
     - 2,175.6 to 2,201.6
   * - ``rst_n``, ``in_valid``, ``clk`` (west), ``out_valid`` (east)
     - 2,329.3 to 2,448.6
   * - ``in_c_*``, ``out_c_*``
     - 2,399.0 to 2,425.1
   * - ``in_d_*``, ``out_d_*``
     - 3,394.4 to 3,420.5

The register port, ``pwr_d_en``, ``pwr_d_good``, ``scan_en``, ``test_mode`` and
the scan chains are on the south edge. Pin positions follow the floorplan
script (``flow/retezat_sfc/floorplan.tcl``). Take them from the hand-off's
LEF (``lef/retezat_sfc.lef``), not from this table.


Supplies
--------

Both domains run at 1.2 V with a shared VSS. The grid has Metal1 rails,
TopMetal1 straps 6 um wide every 37.8 um over the columns and the south strip,
and TopMetal2 straps 16 um wide over the whole block, VDD and VSS in turn every
30 um and 14 um apart, joined to the partitions' TopMetal1 supply pins. Over
band D the TopMetal2 straps carry VDD_D and VSS. Connect the chip's grid to the
block's TopMetal2 straps at or near these taps, which sign-off's IR analysis
uses as ideal sources:

.. list-table::
   :header-rows: 1

   * - Net
     - Taps on TopMetal2 (x, y in um)
   * - VDD
     - (602.52, 207.56), (1,792.20, 207.56) over the south strip; (602.52, 1,707.56), (1,792.20, 1,707.56) over band B; (602.52, 2,787.56), (1,792.20, 2,787.56) over band C
   * - VDD_D
     - (627.84, 3,653.96), (1,667.52, 3,653.96), (627.84, 4,133.96), (1,667.52, 4,133.96) over band D
   * - VSS
     - every VSS strap (232 pin shapes)

The list is ``power.sources`` in ``signoff/retezat_sfc.toml``, printed by
``flow/retezat_sfc/power_taps.tcl`` from the power grid. Every tap lies on a
TopMetal2 strap of its net in the final database of run flow-60. With these
taps, sign-off of run flow-60 reads a static drop of 0.68% on VDD
(8.16 mV), 0.17% on VDD_D (2.04 mV) and 0.34% on VSS (4.03 mV) against a limit
of 1.0%. It reads 293.3 mW at the typical corner over the noise window of the
bench's workload run (49.6 to 335.3 us), each partition counted with the
61.7 mW of its own sign-off. The activity comes from a run without cell delays,
so glitch power is left out. The maps are in ``runs/ir/`` and in the hand-off's ``ir/`` folder.

VDD must be up before VDD_D. Switch VDD_D on only after ``pwr_d_en`` has
risen and off only after it has fallen. A fall of VDD_D at any other time is
the loss case of the next section.


Band D power sequence
---------------------

Band D's outputs reach the always-on logic only through clamps, kit AND gates
(65 of them, 57 at band D's east edge and 8 for its scan outputs at the west
edge) that drive 0 while their enable is low. Every input of band D, its reset,
scan and test controls included, is driven by an AND gate of the top (the input
holds, 41 at the west edge and 42 at the east edge), which holds it at 0 while
band D is off. Band D's clock passes a clock gate of the top. The sequencer
(``bandd_sequencer``), in the always-on domain at band D's south-west corner,
drives the clamps, holds, clock gate and ``pwr_d_en``. Band D is off after a
core reset.

To power band D up, write 1 to ``BANDD_CTRL.POWER_UP``:

.. list-table::
   :header-rows: 1

   * - Step
     - ``BANDD_STATUS`` state
     - What happens
   * - 1
     - 1
     - ``pwr_d_en`` rises. Your switch must raise ``pwr_d_good`` once VDD_D is within its range. The sequencer waits without a time limit.
   * - 2
     - 2
     - 3 cycles after the synchronizer's first stage samples ``pwr_d_good`` high, band D's clock starts with its reset and input holds asserted, for 16 cycles.
   * - 3
     - 3
     - Reset and input holds are released. Band D's integrator words are cleared and its settings are sent again. Band D clears its memories.
   * - 4
     - 4
     - 512 cycles later the clamps open and band D is on.

To power band D down, write 1 to ``BANDD_CTRL.POWER_DOWN``. On four
consecutive ``clk`` cycles the clamps close, the input holds and band D's reset
assert, the clock stops and ``pwr_d_en`` falls. You may then switch VDD_D off.
A power-down request during power-up runs down from the step reached.

If ``pwr_d_good`` falls while the sequencer is at step 2 or later, the clamps,
holds, reset, clock and ``pwr_d_en`` all go to their off values at once,
through a reset synchronizer that asserts asynchronously, and
``BANDD_STATUS.LOST`` is set within three cycles. Band D comes back only through a
new power-up request, which also clears ``LOST``. A fall during step 1 only
prolongs the wait. The loss path arms 2 cycles into step 2: if the synchronizer
shows ``pwr_d_good`` low in those 2 cycles, the sequencer goes back to step 1
with ``pwr_d_en`` high, after band D's clock has run for one or two cycles with
its reset asserted. A fall in the first cycle of step 2 is a loss and acts
when the path arms. Before the path arms, a low pulse that no clock edge
samples is ignored. On a three-operator install, leave ``pwr_d_good`` low:
band D stays off, and a ``POWER_UP`` only raises ``pwr_d_en`` and waits.

The power intent is ``upf/retezat_sfc.upf`` (domains PD_TOP and PD_BAND_D,
isolation mapped onto the clamps). No tool of the flow reads it: the flow
builds the two domains from the partition's supply pins, and
``make domain-audit`` checks the routed netlist for a clamp on every band D
output and a hold on every band D input (passed on run flow-60).


Clocks
------

``clk`` (140 MHz) and ``reg_clk`` (20 MHz) are asynchronous to each other. In
shift mode both run at 25 MHz. Each has a clock tree inside the block, from its
pin on the west (``clk``) or south (``reg_clk``) edge.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers reached
     - Insertion delay, slow / typical / fast (ns)
   * - ``clk``
     - the top's registers, mean arrival
     - 3.067 / 1.989 / 1.379
   * - ``clk``
     - the top's registers, range
     - 2.614 to 3.481 slow, 1.183 to 1.639 fast
   * - ``clk``
     - partition clock pins ``u_band_a/clk`` to ``u_band_d/clk``
     - 0.913 to 1.159 slow, 0.411 to 0.507 fast
   * - ``clk``
     - registers inside a partition (pin arrival plus the partition's 2.000 to 2.670 ns)
     - about 2.9 to 3.8 slow (estimate)
   * - ``reg_clk``
     - the register port's registers, mean arrival
     - 1.084 / 0.689 / 0.468
   * - ``reg_clk``
     - range
     - 0.986 to 1.251 slow, 0.418 to 0.528 fast

Mean arrivals are sign-off's in mode ``func``, ranges are those of ``make
measure-layout`` on sign-off's extraction, both of run flow-60. At the slow
corner the ``clk`` port registers lie within 0.291 ns of the mean. In run
release-1.0 the ``reg_clk`` ones lay within 0.165 ns.

The port budgets below count from the mean arrival of the clock at the block's
registers, as sign-off times them. Give the chip's registers on these ports
the same clock arrival, that is, balance the chip's tree with the block's
insertion delay, and the budgets hold as written. Inputs are driven like an
``sg13g2_buf_4`` and outputs load 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block (max, with min 0)
   * - ``in_valid``, ``in_*``
     - ``clk``
     - input 3.6 ns
   * - ``out_valid``, ``out_*``
     - ``clk``
     - output 3.2 ns
   * - ``pwr_d_en``
     - ``clk``
     - output half a period (3.571 ns)
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - input half a period
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input 20 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output 20 ns
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``
     - half the period in shift mode (20 ns), a tenth in the functional modes
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``reg_clk``
     - half the period in shift mode, a tenth (5 ns) in the functional modes
   * - ``rst_n``, ``reg_rst_n``, ``pwr_d_good``
     - none
     - asynchronous, with the wire to the synchronizer bounded to one ``clk`` period and no hold check

The register port crosses to ``clk`` inside the block. The request and the
acknowledge each pass a two-stage synchronizer, and the address, write data and
read data are held stable from before the signal that announces them until the
handshake ends. The constraints bound the ``reg_clk`` to ``clk`` paths to two
``clk`` periods and the ``clk`` to ``reg_clk`` paths to one, without hold
checks. You see only the four-phase handshake on ``reg_clk``, so keep
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable while ``reg_req`` is high.

The constraints are ``constraints/retezat_sfc.sdc`` with the modes ``func``,
``bandd_off`` (band D's sequencer held at its off values) and ``shift``.


Resets
------

``rst_n`` resets the core (``clk``) domain and ``reg_rst_n`` the register port.
Both are active low, may assert at any time and are released inside the block
through a two-stage reset synchronizer in their own domain, so you need not
synchronize them. Neither needs the other: a core reset leaves the register
port running, and a request waits until the core is out of reset.

After ``rst_n`` is released, the partitions leave reset 3 cycles later and
clear their memories, and the band ready bits of ``STATUS`` rise about 260
cycles after that. The top clears its 64 integrator words first, and a
register access waits until they are cleared (``STATUS`` bit 5). Band D stays
off until you power it up.

The reset registers, the synchronizers and band D's sequencer are on no scan
chain. They hold their released value in shift as long as ``rst_n`` and
``reg_rst_n`` stay high.


Scan
----

The block has 20 chains. Counts are those of run flow-60's final database:

.. list-table::
   :header-rows: 1

   * - Chains
     - Path
     - Shift clock
     - Flops a chain
   * - 0 to 7
     - bands A, B and C in series
     - ``clk``
     - 2,388 (chain 0), 2,391
   * - 8 to 15
     - band D
     - ``clk``
     - 796 (chain 8), 797
   * - 16 to 18
     - the top's ``clk`` registers
     - ``clk``
     - 2,204
   * - 19
     - the top's ``reg_clk`` registers
     - ``reg_clk``
     - 80

Shift at up to 25 MHz with ``scan_en`` and ``test_mode`` at 1. ``scan_en`` is
also the test enable of every clock gate. ``test_mode`` holds band D's
sequencer, so shifting never moves the clamps or ``pwr_d_en``. Band D's chains
shift only with band D powered up: power it up through ``BANDD_CTRL`` in
functional mode, then raise ``test_mode``. While band D is off, its scan inputs
are held at 0 and ``scan_out[15:8]`` read 0. An AND gate with ``scan_en`` holds
``scan_out[19:16]`` at 0 in functional use. Keep ``scan_en`` and ``test_mode``
low in functional use. ``make scan-shift-top`` flushes every chain on the final
netlist (passed on run flow-60).


Antenna protection
------------------

Every input port of the block that is no clock source has an
``sg13g2_antennanp`` diode beside its pin, inside the block (180 in run
release-1.0), so the wires that join the pin from outside reach a diode within the
block's own routing. The partition does the same for its own inputs (83), and
the top adds a diode beside the partitions' pins (595). The clock inputs
``clk`` and ``reg_clk`` have no diode: protect their nets at the chip.

The block's abstract carries no antenna values, so a chip-level antenna repair
does not see the gates behind the pins. Check the chip's GDS with a deck that
counts a diode only where a wire at or below the layer in question joins it
(``make antenna-strict``, ``tests/antenna_strict``). On both levels' GDS of run
flow-60 that deck marks no gate polygon against its cumulative ratio limit
of 220.


Views
-----

``make handoff`` writes every view of both levels into ``build/handoff/``
(``build/`` is a link to a cache folder and is never committed), and ``make
signoff`` runs it at the end. ``scripts/handoff/README.rst`` lists each file
and how the views are read back. The table
gives the content and the target that makes each view.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Made by
   * - GDS
     - ``retezat_sfc``, ``sfc_band``
     - ``make top-final``, ``make band-final``
   * - LEF abstract
     - ``retezat_sfc``, ``sfc_band``
     - ``make handoff``, the partition's also ``make band-views``
   * - Liberty, corners slow, typ and fast
     - ``retezat_sfc``, ``sfc_band``
     - ``make handoff``, the partition's also ``make band-views``
   * - Verilog netlist of the final database
     - ``retezat_sfc``, ``sfc_band``
     - ``make top-final``, ``make band-final``
   * - SPEF, one a corner
     - ``retezat_sfc``, ``sfc_band``
     - sign-off's extraction in ``make signoff``
   * - SDC as committed, one a level
     - ``retezat_sfc``, ``sfc_band``
     - ``constraints/``
   * - SDC as sign-off's timer held it, one a mode and corner
     - ``func``, ``bandd_off`` and ``shift`` (partition ``func`` and ``shift``)
     - sign-off's timing in ``make signoff``
   * - UPF
     - ``retezat_sfc``
     - ``upf/retezat_sfc.upf``
   * - IR drop maps, with a table of the worst drops
     - VDD, VDD_D and VSS (partition VDD and VSS)
     - ``make ir-maps``
   * - Domain audit report
     - ``retezat_sfc``
     - ``make domain-audit``
   * - Manifest
     - every file above, with the run and commit that made it
     - ``make handoff``

The partition's timing views are written from its routed database with
extracted parasitics and the propagated clock tree, one corner a session. The
RTL (``rtl/``, file list in ``designs/retezat_sfc.json``) and the constraints
stay in the repository.

In run flow-60 every view read back, and each level's worst setup and hold
slack, timed on the hand-off views, came within 1 ps of sign-off's in every
mode and corner.


Programming
-----------

After the core reset, wait for ``STATUS`` bit 5 (integrator clear done) and the
band ready bits, then write the carrier maps, requested gains and band
settings. The defaults give every subband of a band to carrier 0, a margin of
15 dB, a start gain of 0 dB and a step of 1 dB a frame, with every band
adapting at a step size of ``2^-10``.


Sample interface
----------------

Give ``in_valid`` once every 20 cycles, on all four lanes at once. The block
tolerates a one-sample slip, a missing and a doubled sample (counted in
``SMP_*``). A change of phase takes effect at the next frame boundary. Change
the phase at most twice in any three consecutive grid frames (24 samples), so
that the latency stays within 84 samples. The output appears 82 samples later on every lane, with ``out_valid`` once every
20 cycles. At a change of phase by ``p`` cycles, 17 consecutive output slots
come ``p`` cycles late, and the slots after them follow the new phase.
