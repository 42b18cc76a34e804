Partition size and the choice of TAPS
=====================================

The first synthesis and placement of sfc_band ran on the RTL of commit dc13426 (with the transform edits then in
the working tree), once for each TAPS from 3 to 5 (make band-place TAPS=n SETUP_REPAIR=0, in build/flow/tapsN
and build/sfc_band). Synthesis maps with ABC_AREA = 1 for the slow corner. The floorplan removes the mapping
buffers, swaps every flop for its scan twin and sizes the core from the placed-area estimate at 54%. Setup repair
was off, so these slacks show the netlist, not the flow.

=====  ==============  ==================  ===========  =============  ========  =========
TAPS   synth cells     synth, no buffers   core (um)    placed cells   WNS (ns)  TNS (ns)
=====  ==============  ==================  ===========  =============  ========  =========
3      83,856          41,320              2,064 x 911  49,222         -7.447    -11,132
4      84,760          41,821              2,064 x 934  50,076         -7.132    -12,959
5      85,658          42,301              2,064 x 956  50,914         -7.248    -16,906
=====  ==============  ==================  ===========  =============  ========  =========

The tool's own lines for TAPS = 4::

  [INFO RSZ-0026] Removed 42939 buffers.
  Core: cells 715195 um2, memories 238936 um2, 2064.00 x 933.66 um
  cells 50076
  utilization 0.510

TAPS = 3 comes nearest the specification's 18,000 placed cells, but only by 854 cells against TAPS = 4: the
multiplier pools are a small part of the partition. Every TAPS places about 2.7 times the planned count, and the
core grows from the planned 2,060 x 650 um to about 2,064 x 930 um, so the top grows from about 2,950 um to
4,124 um tall. The size is the RTL's to bring down (the register count alone is 5,100 flops, each 64 um2 as a
scan flop). The RTL default stays with the RTL's authors; this record gives them the figures.

Not checked here: hold (the clock tree is not built), routing and congestion.
