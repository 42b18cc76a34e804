# Retezat-SFC

Retezat-SFC is the subband feedback canceller of a four-operator band-selective
cellular repeater, in IHP SG13G2 at 140 MHz. Four copies of one hardened band
partition (`sfc_band`) each split an operator band into 16 subbands, cancel the
antenna coupling in every subband with a complex NLMS filter, apply the loop
gain and rebuild the band. The top (`retezat_sfc`) holds the isolation
estimator that caps each carrier's gain at isolation minus a margin, the
register port and the power sequencer of band D, whose supply the board
switches off. The design uses 13 SRAMs of the kit.

![Top after routing, band D at the north, cells and fill only (run flow-43)](runs/retezat_sfc_final.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the notes
for chip integration in `doc/integration.rst`.

## Status

The partition is signed off: `signoff run signoff/sfc_band.toml` ended in
SIGNOFF PASS on the partition of flow-37, with 28 checks passing, at commit
7354701 (`runs/signoff_sfc_band_flow37.txt`). The top is not signed off. On
flow-43, the top implemented again with the current RTL, its sign-off fails on
setup and hold, the port registers' clock skew and one clock pin's slew, IR
drop, one memory output's load and the gate-level runs of the synthesized
netlist (below). Every open sign-off item is in `signoff/pending`. The table
gives each figure with the run (`runs/runs.csv`) and commit that made it.
Placement slacks are at the slow corner with ideal clocks, placement
parasitics, 5% derates and 0.2 ns uncertainty. Routed slacks are sign-off's,
with its own extraction at each corner.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Latency | at most 84 samples, equal on all bands | 82 samples on every band | partition sign-off, 7354701 |
| Throughput | one sample a band every 20 cycles | 20.00 cycles | partition sign-off, 7354701 |
| Bench runs | every run passes | 12 of 12; in closed_loop band A reaches 30 dB at frame 2,130 and band C at 1,675, and band B (-30 dB coupling) peaks at 176 under its cap of 242 | both levels' sign-off, 7354701 |
| Gate-level bench | every run on both netlists | partition: every run on both netlists from three random starts and all ones; top: the final netlist passes every run from every start, the synthesized netlist fails every run from two random starts (`runs/gatesim_reset_edge.rst`) | partition sign-off, 7354701; top sign-off, flow-43 |
| Coverage | 90% of lines and branches | partition 97.9% and 94.9%, top 98.9% and 96.8% | partition sign-off, 7354701; top sign-off, flow-43 |
| Mutants | 26 of 30 and 14 of 20 | partition 27 and 18, top 28 and 16 (`runs/mutant_survivors.rst`) | partition sign-off, 7354701; top sign-off, flow-43 |
| Partition cells | 18,000 placed, TAPS 3 to 5 | 48,856 placed at TAPS 3 (2.7 times), 51,745 final | flow-19, flow-37 |
| Top's own cells | 11,000 placed | 28,954 placed, 34,085 final | flow-43 |
| Partition utilization | 54% | 53.5% placed, 57.0% routed | flow-19 |
| Partition placed WNS | -0.36 ns or better | -0.032 ns | flow-19, e8f515b |
| Top placed WNS | -0.36 ns or better | -1.134 ns, band D's sequencer to the configuration sender (-0.178 ns before legalization) | flow-43, 7332bf4 |
| Partition routed setup / hold | met at every corner | +0.156 ns / +0.044 ns | partition sign-off, 7354701 |
| Partition DRC, LVS, antenna, IR, power | clean; drop within the limit | clean; IR 0.088%; 58.8 mW | partition sign-off, 7354701 |
| Top global route | no overflow in the columns | no overflow (`runs/retezat_sfc_congestion.png`) | flow-43, 7d4f10a |
| Top routed setup / hold | met at every corner | setup -2.987 ns (137 endpoints), hold -0.431 ns (81 endpoints), output setup -0.054 ns, output hold -0.113 ns | top sign-off, flow-43 |
| Top electrical | within the Liberty limits | one memory output at 65.8 fF (limit 64); no slew miss | top sign-off, flow-43 |
| Top clocks | sign-off's skew and slew limits | port register skew 0.634 ns (limit 0.5); clock slew 187 ps at one pin at the typical corner (limit 150) | top sign-off, flow-43 |
| Top IR drop | at most 1.0% | 2.37% (28.5 mV), each partition counted at its own 58.8 mW | top sign-off, flow-43 |
| Top LVS | clean | clean (the partition and the memory as black boxes) | top sign-off, flow-43 |
| Top DRC | clean | clean (44 minutes on 6 threads) | top sign-off, flow-43 |
| Top other checks | pass | lock, design, size, structure, placement, equiv, antenna, grid, bench, coverage, crossings, parasitics, macros, corners, power, rtl, constrained, exceptions, sdc, routing, levels, mutants pass | top sign-off, flow-43 |

The top's sign-off ran in three parts, each with its own `--out`, on one build
(`runs/signoff_top_flow43.rst`): flow-43, placed at commit 7332bf4 and taken from
the clock tree to GDS at 7d4f10a, judged at commit 92579b0, with the failing
checks run again against the renewed `signoff/pending` at 1e79f87. Every
"top sign-off, flow-43" figure in the table comes from these runs. The floorplan, power grid and placement of
flow-43 were kept with `make -o` when a clock tree setting changed, since the
change touched no step before the tree.

Closed:

- The specification, interface, review table and integration notes; the
  reference model; the full RTL at full size (four partitions, 13 SRAMs); the
  self-checking testbench (12 runs, 36.5 s with `tb/run.sh`; sign-off's bench
  check read 41 to 47 s on a loaded machine, over its 40 s note).
- The closed-loop gain (review rows R11 and S3): the limiter raises a carrier's
  gain at most once in 16 evaluations, with three steps of room under its cap.
- Constraints for every mode; the flow of both levels from synthesis to GDS,
  one database a stage, with scripted ECO stages on the routed databases.
- The partition: SIGNOFF PASS (above), with the ECO of flow-37 on sign-off's
  extraction (`runs/flow_eco_partition.rst`).
- The top's layout on flow-43: sign-off's drc and lvs pass, with antenna,
  routing, grid, equiv and levels (the partition's own sign-off found on the GDS
  that the top reads).
- The top's global route without overflow (review row R4): the east column is
  200 um wide.
- The top's clock tree, balanced by `flow/retezat_sfc/clock_tree.tcl`
  (`runs/flow_top_clock_tree.rst`).
- The project's own checks, each with a failing case, in CI (`make ci`, 24
  checks, 46 minutes on 4 cores beside other runs, from a fresh clone with an
  empty HOME at commit 0870c94): the
  floorplan and scan targets, the log unit's proof, the band D domain audit, the
  four-state runs in Icarus, the scan flush of the placed partition, the
  congestion map's failures. Coverage and mutants of both levels run in CI.
- On the final top (flow-43): the top's scan_out ports are gated with scan_en,
  the scan flush passes on all 20 chains with band D powered and pwr_d_en held,
  and the domain audit of the routed netlist passes. The four-state band D run
  on the final netlist passes both cases (power-down in mid-workload and supply
  loss), with scan_out now known after reset.
- RTL freeze at commit b846373. Changes since, each with its reason: the
  limiter's rise rule (failing bench run closed_loop, review rows R11 and S3,
  commit 6cc3712), the log unit's prefix first stage (top sign-off's worst path
  on flow-42, commit b29b28c).

Open:

- The top's setup: -2.987 ns on flow-43. The worst paths run from the power
  integrator into itself and into the carrier sums, through a chain of 44
  sg13g2_buf_1 rebuffer cells (5.4 ns) that the clock tree stage's repair left.
  Removing the 195 chained rebuffer cells at the tree took band D's sequencer
  paths to the configuration sender from -0.57 to -2.15 ns, since those cells
  also carried 5 mm of wire, so the removal needs a repair with buffering after
  it. The ECO's setup repair cannot remove buffers on a routed database
  (GRT-0703). Placement reaches -1.134 ns on the sequencer paths, whose shared
  logic is placed 5 mm from the sequencer (`runs/flow_top_flow43.rst`).
- The top's hold: -0.431 ns on 81 endpoints, worst into scan data pins of the
  integrator, after the ECO routed 2,797 nets again on hold timed with placement
  estimates for the changed nets.
- The port registers' clock skew (0.634 ns) and one clock pin's slew.
- A stricter copy of the kit's antenna deck, which sign-off does not run, marks
  two gates at band B's east edge with a ratio of 270 against 200 on flow-43's
  GDS (`runs/signoff_top_flow43.rst`). Sign-off's antenna check passes, since
  the partition's abstract has no gate area.
- The top's IR drop of 2.37%, with each partition counted at the 58.8 mW of
  its own sign-off run (flow-42 read 0.56%; whether its analysis counted that
  power was not recorded). Six VDD taps over bands A to C, or over the south strip and bands A
  and C, read 2.11% and 2.33%, so the top's grid needs more metal, not only other
  taps.
- The gate-level runs of the top's synthesized netlist from random starts:
  partition flops on gated clocks keep their start values when a band's reset
  starts low without an edge. The fix (the partition's clock gates open during
  reset) is kept as `runs/gatesim_reset_edge.patch` and needs the partition implemented again
  (`runs/gatesim_reset_edge.rst`).
- A clean `make signoff` from an empty build has not been run. The partition of
  flow-37 was built before the rebuffer clean-up, which is now a top setting,
  so its code path is unchanged; its build stamps were renewed by hand after
  changes to shared scripts.
- The partition places 2.7 times the planned 18,000 cells and the top's own
  logic 2.6 times the planned 11,000; the multipliers alone take about 22,000
  cells of the partition in this library. The top's core is 2,379 x 4,347 um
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
| `make band-final band-views`, `make top-final` | clock tree, global and detailed routing, the ECO on sign-off's extraction, final database and GDS of each level, and the partition's views |
| `make congestion-map`, `make ir-maps`, `make flat-timing` | pictures of the global route's congestion and of sign-off's IR drop, and flat timing across the hierarchy |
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
