Congestion map of the top's global route (flow-36)
===================================================

The picture ``runs/retezat_sfc_congestion_flow36.png`` shows the global route of the
top from run flow-36. Each 7.2 um gcell is coloured by the routing layer whose
guide demand is highest against its capacity, from pale blue at 0 through blue
at 50%, yellow at 75% and orange at 90% to red at 100%. Gcells over 100% are
dark red, gcells without a guide are white, and the partitions and the memory
are drawn as black outlines. The seven gcells of the router's own congestion
report are outlined in black at the east edge. The caption names the guide
file, the run and the generator.

The guides are the router's routing regions, not its wires. The map therefore
shows guide demand as an estimate of routing demand, and the script says so in
its output. You can draw it again with::

  make congestion-map BUILD=<build folder of flow-36> CONGESTION_RUN=flow-36

``flow/common/congestion_map.py`` reads ``5_grt.guide``, the level's
``settings.tcl`` and the tech LEF, and dumps the die, track grids, macros,
macro obstructions, supply wires and vias from ``5_grt.odb`` with openroad on
one thread. The run of flow-36's guides took 17 s and 0.6 GB on one core.

Demand and capacity
-------------------

A guide box that spans several gcells along its layer's preferred direction
crosses the edges between them. Each net counts once on each edge it crosses,
and a gcell shows the worse of the edges on its two sides. Metal1 boxes (108,660
of 342,732) lie below the lowest routing layer and are only counted in the
summary.

The capacity of a gcell is the number of the layer's tracks in it, reduced by
the layer adjustment of ``flow/retezat_sfc/settings.tcl`` and by the share of
the gcell under obstructions, supply wires and supply vias on that layer (on a
0.6 um raster). An edge takes the mean of its two gcells, rounded down to
whole tracks.

Counted this way, the guides give the router's own demand per layer to within
3 crossings of 419,206. The capacities differ more, because the router derates
partly blocked gcells and the supply grid in its own way.

.. list-table:: Edge demand and capacity per layer, map and router (``5_grt.log``, GRT-0096 and GRT-0053)
   :header-rows: 1

   * - Layer
     - Map demand
     - Router demand
     - Map capacity
     - Router capacity
     - Map edges at 100%
     - Map edges over 100%
     - Router overflow
   * - Metal2
     - 144,369
     - 144,369
     - 399,424
     - 378,228
     - 2,106
     - 2
     - 1
   * - Metal3
     - 147,478
     - 147,481
     - 478,793
     - 480,198
     - 884
     - 50
     - 0
   * - Metal4
     - 97,778
     - 97,778
     - 525,676
     - 488,564
     - 573
     - 3
     - 6
   * - Metal5
     - 25,442
     - 25,442
     - 593,965
     - 578,741
     - 0
     - 0
     - 0
   * - TopMetal1
     - 4,136
     - 4,136
     - 87,467
     - 76,375
     - 752
     - 0
     - 0
   * - TopMetal2
     - 0
     - 0
     - 134,605
     - 36,204
     - 0
     - 0
     - 0

The simpler count, in which every gcell a box covers adds one to that layer,
can be drawn with ``--demand cover``. It counts each pin's access region and
each via landing as a track, so it marks 10,046 of the 27,543 gcells with
Metal2 guides as over 100%, where the router reports one Metal2 edge over.

.. list-table:: Gcells over 90% and 100% by demand count (flow-36 guides)
   :header-rows: 1

   * - Demand
     - Gcells over 90%
     - Gcells over 100%
     - Metal2 over 100%
   * - every gcell a box covers
     - 13,059
     - 10,510
     - 10,046 gcells
   * - edges crossed (drawn)
     - 6,744
     - 110
     - 2 edges

Where the demand is highest
---------------------------

The demand is highest in the east column beside band A and in the south strip.
Metal2 demand equals the map's capacity on 2,106 edges there. The script groups
the gcells over 90% by place.

.. list-table:: Largest groups of gcells over 90% (edge demand)
   :header-rows: 1

   * - Gcells
     - x (um)
     - y (um)
     - Worst
     - Place
   * - 2,891
     - 1,562 to 2,345
     - 58 to 1,771
     - 1.43
     - east column up to the middle of band B, and the east end of the south strip
   * - 1,900
     - 468 to 1,750
     - 0 to 367
     - 1.00
     - south strip, west and middle
   * - 350
     - 2,182 to 2,333
     - 1,692 to 2,167
     - 1.57
     - east column beside band B
   * - 203
     - 2,182 to 2,232
     - 3,384 to 3,895
     - 1.71
     - east column beside band D

Of the 110 gcells over 100%, 100 are on Metal3 beside the partitions' east
edge (x 2,187.36 um) or west edge (x 108 um), in short runs along the bands.
The gcell on the partition's side is 80% (east) or wholly (west) under the
partition's obstruction, and the edge takes the mean of the two gcells, as
few as 7 Metal3 tracks for up to 12 nets. The router reports no overflow
there, so these gcells show where the map's capacity is too low, not a routing
problem.

The router's seven congested gcells
-----------------------------------

The router's report (``build/retezat_sfc/reports/5_grt_congestion.rpt``) lists
seven vertical edges, each over by one track, in the east column beside band A
at x 2,210.4 to 2,344.8 um and y 993.6 to 1,008.0 um. It gives their capacity
and usage summed over the vertical layers (Metal2, Metal4 and TopMetal1)::

  violation type: Vertical congestion
  	comment: capacity:19 usage:20 overflow:1
  	bbox = (2232.0000, 1000.8000) - (2239.2000, 1008.0000) on Layer -

The script looks each gcell up with ``--report`` and sums the same layers on
the edge to its north. The usage agrees at all seven, and the capacity at four.

.. list-table:: Router's congested gcells in the map (vertical layers, north edge)
   :header-rows: 1

   * - Gcell (um)
     - Router capacity / usage
     - Map capacity / demand
   * - 2232.0, 1000.8
     - 19 / 20
     - 25 / 20
   * - 2224.8, 993.6
     - 25 / 26
     - 25 / 26
   * - 2332.8, 993.6
     - 43 / 44
     - 43 / 44
   * - 2210.4, 993.6
     - 17 / 18
     - 25 / 18
   * - 2325.6, 993.6
     - 25 / 26
     - 25 / 26
   * - 2246.4, 993.6
     - 25 / 26
     - 25 / 26
   * - 2232.0, 993.6
     - 19 / 20
     - 25 / 20

In the map the Metal4 edges at x 2224.8, 2246.4 and 2325.6 um are over 100%
(14 nets on 13 tracks), as is Metal2 in the last, 12 um wide column at
2332.8 um (18 on 17). The other three gcells carry 7 or 8 Metal2, 10 or 11
Metal4 and 1 TopMetal1 crossings, 18 or 20 in all as the router counts, but the
router gives them 6 to 8 tracks less. The database holds no routing blockage there, and the
map leaves out the cells' own shapes, so this difference is not explained.
These three gcells are not over 100% in the map.

What the map does not show
--------------------------

- Wires. A guide region is wider than the wire the detailed router will draw,
  and a net's guides can hold a detour the wire never takes.
- Demand inside a gcell. A net whose pins all lie in one gcell crosses no edge
  and adds nothing, although it needs Metal2 and Metal3 tracks there.
- Vias, pin access on Metal1, spacing rules and the cells' own Metal1 and Metal2
  shapes, which the detailed router must also avoid.
- The router's exact capacity. Partly blocked gcells at the partition edges are
  too low in the map, and TopMetal2 is almost four times the router's figure.
- Direction. A gcell shows the worse of its two edges in the preferred
  direction, so one full edge colours two gcells.
- The detailed route, which must still end with no marker.

Flow-42
-------

With the east column widened to 200 um (flow-42), global routing ended with no
overflowing edge on any layer after six extra iterations::

  Metal2          418182        152114           36.38%             0 /  0 /  0
  Metal3          531610        138823           26.11%             0 /  0 /  0
  Metal4          540628         95394           17.65%             0 /  0 /  0
  Total          2257100        412589           18.28%             0 /  0 /  0

``runs/retezat_sfc_congestion.png`` is now the map of flow-42, and the map of
flow-36 is kept as ``runs/retezat_sfc_congestion_flow36.png``. The estimator
still fills the east column from the south strip up to band B. The map's 111
gcells over 100% lie on Metal3 beside the partitions' east and west edges,
where, as above, its own capacity is too low and the router reports nothing.
