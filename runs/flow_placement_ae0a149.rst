Placement at commit ae0a149
===========================

Both levels were built again from a clean checkout of ae0a149, which holds the flow of flow-13/flow-14 with the
partition's core sized for a placed-area growth of 1.04 (commit b98802e), and the RTL's transform and synthesis
pipelining of the same morning. The command and settings were those of flow_first_placement.rst
(``make top-place NUM_CORES=8 SETUP_REPAIR=1``, 16 minutes for both levels).

=========================  ==============  ==============  ==============  ==============
figure                     sfc_band        sfc_band        retezat_sfc     retezat_sfc
                           flow-13         flow-15         flow-14         flow-16
=========================  ==============  ==============  ==============  ==============
synthesized cells          83,115          84,040          22,734          22,729
placed cells               45,999          46,791          26,667          26,676
core height (um)           907.20          903.42          4,003.02        3,987.90
utilization                52.3%           54.2%           89.3%           89.3%
WNS (ns)                   -1.600          -1.566          -4.654          -5.310
TNS (ns)                   -267.8          -21.5           -457.8          -382.8
=========================  ==============  ==============  ==============  ==============

The partition now fills 54.2% of its core, the target of the specification, and the floorplan check passed on
both levels with no miss (eight partition chains of 713 or 714 flops, top chains of 2,016, 2,016, 2,017 and 81).
The supply taps in signoff/retezat_sfc.toml were printed again from this power grid, since the partition's
height moved band D's straps.

The transform's paths left the partition's worst list, and its TNS fell to -21 ns. Its worst paths now start at
the canceller's weight-clear flag and slot counter::

  u_canceller.cleared_update$_DFF_PN1_/Q   u_canceller.u_update.weight_new[1]$_DFF_PN0_/D    -1.57
  u_canceller.slot_cycle[0]$_DFF_PN0_/Q    u_canceller.u_estimate.sum_re[2]$_DFF_P_/D         -1.41
  u_canceller.cleared_update$_DFF_PN1_/Q   u_canceller.u_update.weight_new[33]$_DFF_PN0_/D   -1.17
  u_canceller.cleared_update$_DFF_PN1_/Q   u_canceller.u_update.weight_new[8]$_DFF_PN0_/D    -1.09
  u_canceller.amount[4]$_DFF_P_/Q          u_canceller.u_update.delta_re[7]$_SDFF_PN0_/D      -0.55

The top's worst ten are still the limiter's carrier select into e2_isolation (-5.31 ns down to -4.20 ns), then
the register port's held address into the read data (flow_first_placement.rst). Neither level meets the -0.36 ns
target at placement; all the listed paths are inside the RTL.

The held-address group came from the bound on reg_clk to clk paths, one core period, which the held request does
not need: it is launched on the reg_clk edge that raises the request, and the register file acts on it two clk
edges after the synchronizer. The bound is now two core periods. Timed again on the flow-16
database without new placement, those paths pass, and the worst of the max-delay group is +0.72 ns (scan_en to
the register port's scan enables); the limiter's -5.31 ns is the only failing group left at the top.
