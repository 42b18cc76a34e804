Flow bring-up on a stand-in netlist
===================================

Before the RTL landed, the flow was brought up on a stand-in of both levels that was generated under
build/flow/standin/ and never committed. It had the exact ports of both levels, the three partition memories at
u_history/u_ram, u_weights/u_ram and u_states/u_ram, the 64x64 memory at u_integrator/u_ram/u_ram, the four
partition instances, kit AND gates as band D clamps, clock gates around sg13g2_slgcp_1 and reset synchronizers,
with multipliers and registers as filler logic. Its timing means nothing, since the filler logic was never
pipelined for the clock. Setup repair was off (SETUP_REPAIR=0).

Both levels were placed on their designed floorplans and passed tests/check_floorplan.tcl with no miss; the
mirrored-memory case in tests/cases/ failed it with two misses, as it must.

====================  ==================  ==================
figure                sfc_band            retezat_sfc
====================  ==================  ==================
synthesized cells     34,810              13,140
core (um)             2,064.00 x 604.80   2,329.44 x 2,793.42
placed cells          31,024              14,690
utilization           51.5%               83.5% (partitions)
placement runtime     1.5 min (8 threads) 4 min (8 threads)
====================  ==================  ==================

Three faults of the flow showed here and were fixed before the RTL arrived.

The top's power grid first failed channel repair on TopMetal1 between bands C and D (PDN-0179), because rows
were left in the channels between partitions. The floorplan now cuts the rows a channel's width around every
macro, so that the channels hold no rails.

With band D's supply in a region of its own, pdngen kept the region's VSS apart from the core's::

  [WARNING PSM-0039] Unconnected instance u_band_d/VSS at location (1149.880um, 2494.320um).
  [ERROR PSM-0069] Check connectivity failed on VSS.

The VDD_D and VSS straps over band D are now a macro grid of band D, and VSS is joined across the channel to
band C by TopMetal1 bridges at band D's VSS pin straps (56 of them). VDD_D gets its own pins on its straps.
All three nets then passed check_power_grid.

The first floorplan check read every chain as broken, because repair puts buffers on the chain and scan enable
nets. The check now follows nets through buffers, and found all eight partition chains and the top's four
chains complete.
