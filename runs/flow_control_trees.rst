Reset and scan enable trees in the partition
============================================

With setup repair on, the first repaired placement of sfc_band (flow-07, TAPS = 4) ended at a WNS of -2.887 ns,
and the reset was among the worst groups. The partition's reset port carries the top's 60% boundary budget,
4.285 ns, and repair had built its net as a chain of small buffers::

  4.29    4.29 ^ input external delay
  0.49    4.84 ^ input4593/X (sg13g2_buf_2)
  0.85    5.68 ^ fanout7377/X (sg13g2_buf_2)
  0.81    6.50 ^ fanout7376/X (sg13g2_buf_1)
  ...     (five more levels of sg13g2_buf_1)
  0.41    8.93 ^ fanout7327/X (sg13g2_buf_1)
          8.94   data arrival time
         -2.33   slack (VIOLATED)

The scan enable, free in the flow's mode and timed at the same budget, has the same fan-out. No RTL change can
help, since the port is a boundary the specification fixes.

The placement stage now builds every net that drives 64 or more reset or scan enable pins as a tree before
repair (flow/common/control_trees.tcl): the loads are halved by location until each group has at most eight,
the Liberty fanout limit, and each group gets one sg13g2_buf_8 at its centre, level by level up to the driver.
The ports are buffered afterwards, so each port drives only a tree's first level. On the stand-in the reset's
arrival fell from 9.84 ns to 6.92 ns before repair.

On the partition (flow-10, the RTL of c4bf63c with the canceller edits then in the working tree)::

  Control tree: rst_n, 1070 reset or scan enable pins, 3 levels of sg13g2_buf_8
  Control tree: scan_en, 5172 reset or scan enable pins, 4 levels of sg13g2_buf_8
  rst_n (input)   u_canceller.residual_power[9]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)    0.03

==========================  ===============  ===============
figure                      flow-07          flow-10
==========================  ===============  ===============
worst reset slack (ns)      -2.33            +0.03
WNS (ns)                    -2.887           -1.714
TNS (ns)                    -5,777           -684
placed cells                50,197           49,782
==========================  ===============  ===============

Part of the TNS gain came from the RTL, whose canceller moved to three-product complex multiplies with operand
registers between the two runs. The remaining worst paths are in the canceller's multiplier pool and are listed
in runs/flow_first_placement.rst. Hold was not repaired (the clock tree is not built), so hold slack is not
judged here.
