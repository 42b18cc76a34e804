# Retezat-SFC

Retezat-SFC is the subband feedback canceller of a four-operator band-selective
cellular repeater, in IHP SG13G2 at 140 MHz. Four copies of one hardened band
partition (`sfc_band`) each split an operator band into 16 subbands, cancel the
antenna coupling in every subband with a complex NLMS filter, apply the loop
gain and rebuild the band. The top (`retezat_sfc`) holds the isolation
estimator that caps each carrier's gain at isolation minus a margin, the
register port and the power sequencer of band D, whose supply the board
switches off. The design uses 13 SRAMs of the kit.

![Top placed, band D at the north (run flow-27, commit b846373)](runs/retezat_sfc_place.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the notes
for chip integration in `doc/integration.rst`.

## Status

Nothing is signed off: `signoff run` ends in SIGNOFF FAIL or OPEN at both
levels, with every open item in `signoff/pending`. The table gives each figure
with the run (`runs/runs.csv`) and commit that made it. Placement slacks are at
the slow corner with ideal clocks, placement parasitics, 5% derates and 0.2 ns
uncertainty; routed slacks are sign-off's, with its own extraction at each
corner.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Latency | at most 84 samples, equal on all bands | 82 samples on every band | sign-off bench in CI, commit cceaedc |
| Throughput | one sample a band every 20 cycles | 20.00 cycles | sign-off bench in CI, commit cceaedc |
| Bench runs | every run passes | 11 of 12; closed_loop fails (listed) | sign-off bench in CI, commit cceaedc |
| Gate-level bench | every run on both netlists | 11 of 12 on the partition's synthesized and final netlists from four starts; closed_loop fails as in RTL | partition sign-off, flow-19 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | stop at closed_loop; without it 98.4%/96.7% and 27, 17 (partition), 99.2%/97.6% and 28, 16 (top) | commit a95ea4c, configs without closed_loop (not committed) |
| Partition cells | 18,000 placed, TAPS 3 to 5 | 48,856 placed at TAPS 3 (2.7 times), 51,625 routed | flow-19 |
| Top's own cells | 11,000 placed | 28,200 placed | flow-27 |
| Partition utilization | 54% | 53.5% placed, 57.0% routed | flow-19 |
| Partition placed WNS | -0.36 ns or better | -0.032 ns | flow-19, e8f515b |
| Top placed WNS | -0.36 ns or better | -0.148 ns | flow-27, b846373 |
| Partition routed setup / hold | met at every corner | +0.038 ns / -0.015 ns (6 endpoints) | partition sign-off, flow-19, e29117e |
| Partition DRC, LVS, antenna, IR | clean, drop within the limit | 68 M1.b markers; LVS, antenna clean; IR 0.09% | partition sign-off, flow-19, e29117e |
| Top clock tree | signed off | built bottom up: functional WNS -1.18 ns after repair | flow-31 |
| Top routing, GDS | signed off | global route stops on congestion in antenna repair; no detailed route, GDS or full sign-off | flow-34 |
| Top sign-off on the clock tree database | | size, equiv, rtl, structure, crossings, placement, macros pass; grid failed on unconnected repair cells (fixed since) | `runs/flow_backend_top.rst` |

Closed:

- The specification, interface, review table and integration notes; the
  reference model; the full RTL at full size (four partitions, 13 SRAMs); the
  self-checking testbench (12 runs, 16 s on Verilator).
- Constraints for every mode; the flow through placement of both levels on
  their designed floorplans, and the top's placed setup within 5% of the period
  (`runs/placement_top_b846373.rst`).
- The partition from placement to GDS and its views for each corner, each
  written in a session of its own (`runs/flow_backend_partition.rst`).
- The project's own checks, each with a failing case: the floorplan and scan
  targets, the log unit's proof, the band D domain audit, the four-state runs
  in Icarus (control signals after reset on the RTL, band D's power cycle and
  supply loss on the synthesized top), the scan flush of the placed partition.
  All run in CI (`make ci`, 23 checks, 31 minutes at commit cceaedc).
- RTL freeze at commit b846373: the RTL and model have not changed since. A
  later RTL change needs a reason from a report, a review or a failing test,
  named in its commit.

Open:

- Bench run closed_loop (review rows R11 and S3): the applied gain settles near
  13.8 dB against the 30 dB requested. Weights learned while the gain rises keep
  their noise for the NLMS time constant (384 to 768 frames at the largest step),
  so the isolation estimate reads the 15 dB margin above the gain. Design and
  model agree bit for bit. No fix has been proved: a smaller step limit at the
  top lets the gain reach 30 dB but lengthens the time in which the estimate
  cannot see coupling, and a -30 dB coupling then oscillated. Coverage, mutants
  and gate-level sign-off stop at this run.
- The partition's sign-off misses (flow-19): fast-corner hold by 0.015 ns at 6
  endpoints, slow-corner slew on 13 pins, and 68 Metal1 spacing markers where
  standard-cell rows end beside two memories. An ECO stage on the routed
  database repaired hold and slew and shortened the rows, but its fanout repair
  broke setup (-1.233 ns), so it was not kept (flow-35).
- The top's clock tree: the tree builder's H-tree over the 4.3 mm die left the
  top 6.4 ns short after repair (flow-29), and a tree built bottom up by
  location leaves -1.18 ns on the functional paths and -2.83 ns on scan_en into
  the register port in the flow's own mode (flow-31). The partitions clock their
  flops 2.3 ns (slow) after their clock pin, which the tree balances.
- The top's global route leaves 7 congested edges in the east column at band
  A's height (flow-33), where the carrier sums' logic reaches up beside band A.
  Antenna repair at global route then reroutes incrementally, which cannot
  leave congestion, and stops on GRT-0232 after 70 minutes (flow-34). A wider
  east column or the carrier sums held in the south strip would remove the
  congestion; neither was run. The congestion report is in
  `runs/flow_backend_top.rst`.
- Not run yet on the top: detailed routing, GDS, sign-off, flat timing, IR maps,
  the scan flush of the final top, the four-state band D run on the final
  netlist, the domain audit of the routed netlist.
- The partition places 2.7 times the planned 18,000 cells and the top's own
  logic 2.6 times the planned 11,000; the multipliers alone take about 22,000
  cells of the partition in this library. The top's core is 2,329 x 4,347 um
  against 2,350 x 2,950 in the plan.
- The UPF is read by no tool here: OpenROAD's UPF reader has no supply ports,
  supply sets or power states. The flow builds the two domains from the
  partition's supply pins instead.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: runs `.ci/run` (sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition's flow through placement, the early sign-off runs and the project's own checks) |
| `tb/run.sh` | builds the testbench in Verilator and runs every run |
| `make band-place`, `make top-place` | synthesis, floorplan, power grid and placement of each level, one database a stage under `build/` |
| `make band-final band-views`, `make top-final` | clock tree, global and detailed routing, final database and GDS of each level, and the partition's views |
| `make signoff` | both levels to GDS, `signoff run` at each, and the project's own checks on the final databases |
| `make pictures` | layout pictures into `runs/` |
| `python3 scripts/gen_constants.py rtl/sfc_pkg.sv` | regenerates the filterbank and estimator constants |

`build/` is a link to a cache folder and is never committed. Stages are redone
when their inputs' content changes. Thread counts are pinned by `NUM_CORES`
(default 8).

The project needs these installed tools: `signoff` (the project's sign-off,
`/usr/local/bin/signoff`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`. Only a `SIGNOFF PASS` of `signoff run` at both levels
signs the design off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | hand-written RTL, one module per file; `sfc_pkg.sv` is generated by `scripts/gen_constants.py` |
| `model/` | bit-exact reference model in SystemVerilog |
| `tb/` | self-checking top-level testbench and its simulation models of two kit cells |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | ORFS synthesis settings and the project's own stages from floorplan to GDS |
| `mk/` | make rules of the later stages and checks |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `designs/` | design descriptions read by sign-off |
| `upf/` | power intent |
| `tests/` | the project's own checks (floorplan, log unit proof, domain audit, four-state runs, scan flush, flat timing, layout measurements) and their cases |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface, design review, integration notes |
