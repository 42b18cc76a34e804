# Retezat-SFC

Retezat-SFC is the subband feedback canceller of a four-operator band-selective
cellular repeater, in IHP SG13G2 at 140 MHz. Four copies of one hardened band
partition (`sfc_band`) each split an operator band into 16 subbands, cancel the
antenna coupling in every subband with a complex NLMS filter, apply the loop
gain and rebuild the band. The top (`retezat_sfc`) holds the isolation
estimator that caps each carrier's gain at isolation minus a margin, the
register port and the power sequencer of band D, whose supply the board
switches off. The design uses 13 SRAMs of the kit.

![Top after routing, band D at the north, cells and fill only (run flow-42)](runs/retezat_sfc_final.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the notes
for chip integration in `doc/integration.rst`.

## Status

Nothing is signed off. The partition ends in SIGNOFF OPEN, with only the items
of the failing closed_loop run open. The top ends in SIGNOFF FAIL on setup,
capacitance and slew, the gate-level bench, and the levels check, which found
no run of the partition's own on the GDS it reads (below). Every open sign-off item is in
`signoff/pending`. The table gives each figure with the run (`runs/runs.csv`)
and commit that made it. Placement slacks are at the slow corner with ideal
clocks, placement parasitics, 5% derates and 0.2 ns uncertainty. Routed slacks
are sign-off's, with its own extraction at each corner.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Latency | at most 84 samples, equal on all bands | 82 samples on every band | partition sign-off, flow-37, commit 4a70d72 |
| Throughput | one sample a band every 20 cycles | 20.00 cycles | partition sign-off, flow-37, commit 4a70d72 |
| Bench runs | every run passes | 11 of 12; closed_loop fails (listed) | both levels' sign-off, flow-37 and flow-42 |
| Gate-level bench | every run on both netlists | partition: 11 of 12 on its synthesized and final netlists, closed_loop fails as in RTL; top: 11 runs fail from one random start (seed2) on the synthesized netlist, closed_loop from every start; the final netlist was not simulated | partition sign-off, flow-37; top sign-off, flow-42 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | stop at closed_loop; without it 98.4%/96.7% and 27, 17 (partition), 99.2%/97.6% and 28, 16 (top) | commit a95ea4c, configs without closed_loop (not committed) |
| Partition cells | 18,000 placed, TAPS 3 to 5 | 48,856 placed at TAPS 3 (2.7 times), 51,745 final | flow-19, flow-37 |
| Top's own cells | 11,000 placed | 28,221 placed, 32,955 final | flow-42 |
| Partition utilization | 54% | 53.5% placed, 57.0% routed | flow-19 |
| Partition placed WNS | -0.36 ns or better | -0.032 ns | flow-19, e8f515b |
| Top placed WNS | -0.36 ns or better | -0.364 ns | flow-42, 5097858 |
| Partition routed setup / hold | met at every corner | +0.156 ns / +0.044 ns | partition sign-off, flow-37, 4a70d72 |
| Partition DRC, LVS, antenna, IR, power | clean; drop within the limit | clean; IR 0.088%; 58.8 mW | partition sign-off, flow-37, 4a70d72 |
| Top global route | no overflow in the columns | no overflowing edge (`runs/retezat_sfc_congestion.png`) | flow-42, aebe835 |
| Top routed setup / hold | met at every corner | setup -1.902 ns (191 endpoints, sum_q to the log unit); hold met | top sign-off, flow-42, 4732546 |
| Top electrical | within the Liberty limits | slew 2.572 ns on 2 pins (limit 2.507); 5 memory outputs at up to 90.5 fF (limit 64) | top sign-off, flow-42, 4732546 |
| Top IR drop | at most 1.0% | 0.56% with VDD taps over the south strip (1.48% with all taps over bands A to C) | top sign-off, flow-42, 4cddaef |
| Top DRC, LVS | clean | not judged: the run of both on flow-42 had not ended when work stopped | top sign-off, flow-42 |
| Top other checks | pass | design, size, structure, placement, equiv, antenna, grid, crossings, parasitics, macros, corners, power, rtl, constrained, clocks, exceptions, sdc, routing pass | top sign-off, flow-42, 4732546 |

The top's sign-off ran on a build that took the stages before its ECO as they
stood (`make -o`), with 1,140 clock pad nets renamed by a one-off script before the ECO
(`runs/flow_backend_top.rst`). The committed flow now names those nets itself.

Closed:

- The specification, interface, review table and integration notes; the
  reference model; the full RTL at full size (four partitions, 13 SRAMs); the
  self-checking testbench (12 runs, 16 s on Verilator).
- Constraints for every mode; the flow of both levels from synthesis to GDS,
  one database a stage, with scripted ECO stages on the routed databases.
- The partition's layout misses of flow-19 (hold, slew, Metal1 spacing beside
  the memories), closed by the ECO on sign-off's extraction (flow-37,
  `runs/flow_eco_partition.rst`). The partition's figures are recorded in
  `runs/signoff.csv`.
- The top's global route without overflow (review row R4): the east column is
  200 um wide (flow-42).
- The top's clock tree, balanced by `flow/retezat_sfc/clock_tree.tcl`: registers
  within 0.30 ns at the placement estimate (`runs/flow_top_clock_tree.rst`).
- The project's own checks, each with a failing case, in CI (`make ci`, 24
  checks, 29 minutes on 4 cores at commit 4732546): the floorplan and scan
  targets, the log unit's proof, the band D domain audit, the four-state runs
  in Icarus, the scan flush of the placed partition, the congestion map's
  failures.
- On the final top (flow-42): the domain audit of the routed netlist passes (65
  clamped outputs with one antenna diode each, 84 held inputs), and the scan
  flush of every chain passes with band D powered and pwr_d_en held
  (`runs/signoff_top_flow42.rst`). Flat timing across the hierarchy, from both
  levels' sign-off netlists and extraction in three modes at two corners
  (`runs/flat_timing_flow42.txt`), reads the same -1.902 ns of setup as the
  top's sign-off, +0.156 / +0.044 ns inside the partitions, and -0.065 ns of
  slow-corner hold at the output port out_d_re[15], which sign-off's port
  budgets pass.
- RTL freeze at commit b846373: the RTL and model have not changed since. A
  later RTL change needs a reason from a report, a review or a failing test,
  named in its commit.

Open:

- Bench run closed_loop (review rows R11 and S3): the applied gain settles near
  13.8 dB against the 30 dB requested. Weights learned while the gain rises keep
  their noise for the NLMS time constant (384 to 768 frames at the largest step),
  so the isolation estimate reads the 15 dB margin above the gain. Design and
  model agree bit for bit. Coverage, mutants and gate-level sign-off stop at this
  run.
- The top's setup: -1.902 ns at the slow corner on 191 endpoints, worst from the
  carrier sums' sum_q into the log unit. The trunks of the balanced tree share
  only the root buffer, so the 5% derates apply to about 4 ns of clock path on
  each side of a path between the south strip and the east column. The log
  unit's first stage, a long chain of small gates in that run, is now a
  six-level prefix (runs/log_unit_prefix.rst) that has not been placed.
- The top's electrical misses: two pins in the log unit over the slew limit, and
  five outputs of the 64x64 memory that drive wires to the integrator logic over
  the memory's 64 fF limit. The ECO buffers slew only.
- The four-state band D run on the final top netlist: bands A to D match the
  model, no state bit goes unknown, every input of band D reads 0 while it is
  off and LOST is set on supply loss, but scan_out[17] is unknown for 630 cycles
  after reset in both cases, so the run fails. Chain 17 ends on a flop with a
  reset in the log unit, which loads unknown data from the unreset carrier sums
  until the first sums are valid. Ending the chains on a flop with a reset is
  not enough; gating scan_out with scan_en would be.
- The top's gate-level bench fails from one of its four random starts (seed2)
  on every run: band A's first outputs read (-2166, -783) where the model gives
  zeros. A register without a reset on band A's path is the likely cause; it
  was not traced.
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
