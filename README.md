# Retezat-SFC

Retezat-SFC is the subband feedback canceller of a four-operator band-selective
cellular repeater, in IHP SG13G2 at 140 MHz. Four copies of one hardened band
partition (`sfc_band`) each split an operator band into 16 subbands, cancel the
antenna coupling in every subband with a complex NLMS filter, apply the loop
gain and rebuild the band. The top (`retezat_sfc`) holds the isolation
estimator that caps each carrier's gain at isolation minus a margin, the
register port and the power sequencer of band D, whose supply the board
switches off. The design uses 13 SRAMs of the kit.

![Top final database, band D at the north, cells and fill only (run flow-45, after the second ECO)](runs/retezat_sfc_final.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the notes
for chip integration in `doc/integration.rst`.

## Status

Since the sign-off runs below (flow-44 and flow-45, commit bd96c94) the RTL
changed at both levels, each change with its reason in its commit, and no
level of the current RTL has been routed or signed off yet:

- the partition's reset stage (commit 694dc86): `rst_n` reaches one register,
  `local_rst_n`, whose output resets the partition and opens its clock gates a
  cycle later, so the partition's SDC now gives the top the 60% of
  `signoff/sfc_band.toml` on `rst_n` and its pending rows were removed;
  `sts_ready` rises 259 cycles after the partition's `rst_n` (was 258);
- the integrator (merge commit 5989e16): the shifts' selects copied for each
  12-bit block, both halves of the memory word expanded before the choice, the
  update's sum in a parallel prefix adder (`rtl/prefix_adder.sv`, proved by
  `tests/check_prefix_adder.sh` in CI), and the renormalization shifted in
  stages from the largest. Trial top builds on the partition of flow-44 read
  -0.794 ns at global route (flow-45: -0.966 ns), with the update and
  renormalization off the worst list (rows `trial-*` of `runs/runs.csv`);
- the ECO repairs setup at both levels in two rounds, the second on sign-off's
  extraction of the first round's routed database (commits 3bd17e7, 62d870f),
  with driver buffering from 0.4 ns of slew (59e4d16). On flow-45's ECO
  database a second round's repairs read -0.231 ns in the ECO's view, from
  -0.461 ns at sign-off (row `flow-45-eco-round2-trial-0.4`).

`make signoff` was started from an empty build folder. The partition of that
build (run flow-47, partition stages to routing on 7 threads) reached its ECO;
the first ECO round stopped twice on the slow-driver search (a port's pin and a
slack printed as 0.00), both fixed (commits ddd74ac and 9076f76), and the
partition's ECO was started again on 12 threads. The earlier build flow-46
routed the same partition to -0.885 ns on sign-off's extraction without setup
repair in its ECO. The top of the current RTL has not been placed in that
build. All figures below are of flow-44 and flow-45.

Both levels were implemented from synthesis in one build folder: the
partition as run flow-44 and the top on it as run flow-45
(`runs/flow_partition_flow44.rst`, `runs/flow_top_flow45.rst`). The top's
final database comes from its second ECO (commit f17f1b5), which repairs setup
by sizing after buffering the slow drivers of failing paths. Both levels ran
one full `signoff run` each with `--record` at commit bd96c94 (`make
signoff-band`, `make signoff-top`):

- the partition: SIGNOFF OPEN, 27 checks passing and one open item, the top's
  share of the period on the partition's `rst_n` (30% against the 60% of
  `signoff/sfc_band.toml`); its figures equal those of its run of flow-44
  (`runs/signoff_sfc_band_flow44.txt`);
- the top: 28 checks pass, among them drc, lvs, hold at every corner,
  electrical, gatesim (24 of 24), IR (VDD 0.62%), power (283.6 mW), clocks,
  equiv, crossings, coverage and mutants. Setup misses by 0.461 ns at the
  slow corner on 62 endpoints of the integrator's update (`leak_q` into
  `u3_power`), and `levels` is open because the partition's run is OPEN. The
  run's only failed item was the pending row that asked for a recorded run,
  now removed, so the same run ends in SIGNOFF OPEN
  (`runs/signoff_top_flow45.rst`).

Every open sign-off item is in `signoff/pending`. Nothing is signed off: only a
SIGNOFF PASS at both levels would do that.
The table gives each figure with the run (`runs/runs.csv`) and commit that
made it. Placement slacks are at the slow corner with ideal clocks, placement
parasitics, 5% derates and 0.2 ns uncertainty. Routed slacks are sign-off's,
with its own extraction at each corner.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Latency | at most 84 samples, equal on all bands | 82 samples on every band | sign-off of both levels, bd96c94 |
| Throughput | one sample a band every 20 cycles | 20.00 cycles | sign-off of both levels, bd96c94 |
| Bench runs | every run passes | 12 of 12; in closed_loop band A reaches 30 dB at frame 2,130 and band C at 1,675, and band B (-30 dB coupling) peaks at 176 under its cap of 242 | sign-off of both levels, bd96c94 |
| Gate-level bench | every run on both netlists | 24 of 24 items at each level: both netlists from three random starts and all ones | partition flow-44 and top flow-45 after the second ECO, sign-off at bd96c94 |
| Coverage | 90% of lines and branches | partition 97.9% and 94.9%; top 98.9% and 96.8% | sign-off of both levels, bd96c94 |
| Mutants | 26 of 30 and 14 of 20 | partition 27 and 17; top 28 and 16 (`runs/mutant_survivors.rst`) | sign-off of both levels, bd96c94 |
| Partition cells | 18,000 placed, TAPS 3 to 5 | 48,960 placed at TAPS 3 (2.7 times), 51,833 final | flow-44 |
| Top's own cells | 11,000 placed | 28,988 placed, 34,027 final | flow-45 |
| Partition utilization | 54% | 53.5% placed, 57.1% routed | flow-44 |
| Partition placed WNS | -0.36 ns or better | +0.022 ns | flow-44, 7eb1be6 |
| Top placed WNS | -0.36 ns or better | -0.334 ns, the integrator's renormalization (`u3_power` into `word_q`) behind one gate on 80 fF | flow-45, aacb98a |
| Partition routed setup / hold | met at every corner | +0.161 ns / +0.050 ns | partition sign-off, flow-44, bd96c94 |
| Partition DRC, LVS, antenna, IR, power | clean; drop within the limit | clean; IR 0.13%; 59.5 mW | partition sign-off, flow-44, bd96c94 |
| Top global route | no overflow in the columns | no overflow (`runs/retezat_sfc_congestion.png`) | flow-45, aacb98a |
| Top routed setup / hold | met at every corner | setup -0.461 ns at the slow corner (62 endpoints, 12.24 ns in all; +1.549 ns typical, +2.138 ns fast), hold +0.029 ns; the first ECO read -2.922 ns and no ECO -1.999 ns; flat timing across the hierarchy agrees on setup (-0.461 ns, same path), keeps +0.161 ns / +0.05 ns inside the partitions, and reads output hold 0.47 ns lower by its reference register (`runs/flat_timing_flow45.txt`) | top sign-off, flow-45 after the second ECO, bd96c94 |
| Top electrical | within the Liberty limits | pass | top sign-off, bd96c94 |
| Top clocks | sign-off's skew and slew limits | pass; clk arrival 3.62 ns at the slow corner, skew 0.82 ns, port skew 0.45 ns, clock slew 133 ps | top sign-off, bd96c94 |
| Top IR drop | at most 1.0% | VDD 0.62% (7.46 mV), VDD_D 0.16%, VSS 0.32%; maps in `runs/ir/` | top sign-off, bd96c94 |
| Top DRC, LVS, other checks | clean; pass | drc and lvs clean, antenna and routing pass; a stricter antenna deck marks only the partition's two gates (below) | top sign-off, bd96c94 |

The project's own checks ran on both final databases (`make
signoff-scripts` and the sign-off read-outs, at commit bd96c94): the scan
flush of the partition's 8 chains and of all 20 chains of the top, the domain
audit, both four-state band D runs, the layout figures
(`runs/measure/layout_retezat_sfc_flow45.md`), flat timing
(`runs/flat_timing_flow45.txt`) and the IR maps (`runs/ir/`).

Closed:

- The specification, interface, review table and integration notes; the
  reference model; the full RTL at full size (four partitions, 13 SRAMs); the
  self-checking testbench (12 runs, 33 to 40 s with `tb/run.sh`).
- The closed-loop gain (review rows R11 and S3): the limiter raises a carrier's
  gain at most once in 16 evaluations, with three steps of room under its cap.
- Constraints for every mode; the flow of both levels from synthesis to GDS,
  one database a stage, with scripted ECO stages on sign-off's extraction of
  the routed databases.
- The random-start gate-level miss (review row S5): the partition's clock gates
  open during reset (commit 2b9504e), and the gate-level runs of both levels
  from random starts pass on both netlists.
- The partition of flow-44: every sign-off check but `sdc` passes, among them
  setup, hold, electrical, clocks, drc, lvs, antenna, IR and gatesim.
- The band D sequencer's paths to the configuration sender: the run flag is
  registered in the sender (commit 9be6c56), and placement no longer misses
  on them (flow-45).
- The top's global route without overflow (review row R4) on the stronger grid
  (`runs/retezat_sfc_congestion.png`, flow-45).
- The top's clock tree, balanced by `flow/retezat_sfc/clock_tree.tcl`
  (`runs/flow_top_clock_tree.rst`).
- The top's final database of flow-45 after the second ECO: drc (the M1.b
  markers beside the 64x64 memory are gone since the ECO cuts the rows there),
  lvs, hold at every corner, the slew and load limits, gatesim, IR, power,
  clocks and a recorded sign-off run. The ECO's detailed routing converges:
  rows are cut only beside the memories (commit b6cf89c), and the second ECO
  routed 1,092 nets to no marker in 55 minutes.
- The ECO's setup repair no longer strings `sg13g2_buf_1` chains (commit
  f17f1b5): it buffers the slow drivers of failing paths and then only sizes,
  which took the top from -2.922 ns after the first ECO to -0.461 ns.
- The output hold figure of flat timing: it reads 0.47 ns less than
  sign-off because its reference register for the port budgets lies inside
  band D (`tests/flat_timing/README.md`).
- The project's own checks, each with a failing case, in CI (`make ci`, 24
  checks at that commit, 26 now with the prefix adder proof and its failing case; 26 of 26 from a fresh clone with an empty HOME at commit 106f179, NUM_CORES=12): 24 of 24 from a fresh clone with an empty HOME at commit bd96c94
  (NUM_CORES=6, 48 minutes), as before at dac61b6 and 91ab795: the floorplan
  and scan targets, the log unit's proof, the band D domain audit, the
  four-state runs in Icarus, the scan flush of the placed partition, the
  congestion map's failures. Coverage and mutants of both levels run in CI.
- RTL freeze at commit b846373. Changes since, each with its reason in its
  commit: the limiter's rise rule (failing bench run closed_loop, commit
  6cc3712); the log unit's prefix first stage (top sign-off's worst path on
  flow-42, commit b29b28c); the partition's clock gates open during reset (the
  top's gate-level miss from random starts, commit 2b9504e); band D's run flag
  registered in the configuration sender (the top's placement miss of 1.13 ns,
  commit 9be6c56); the integrator's leak decode a cycle ahead (the top's
  global-route miss of 1.63 ns with provisional views, commit 2d544a2); the
  integrator's renormalization shift (the clock tree stage's miss of 0.23 ns,
  commit b10bdf5, proved equal by yosys sat).

Open:

- The top's setup: -0.461 ns at the slow corner on 62 `u3_power` endpoints
  (top sign-off of flow-45 after the second ECO, commit bd96c94).
  The worst path starts at `leak_q[2]`, which drives 126 fF and a fanout tree
  of six cells for 2.0 ns before the first gate of the leak shift, and goes on
  through the carry-save adder and carry-select blocks, 38 cells on short
  wires. Sizing and driver buffering in the ECO reach no further (-0.189 ns in
  its own view); this needs an RTL change in the integrator and the top
  built again from synthesis. A first such change, on the branch
  `integrator-select-copies` (not merged), registers the shifts' selects once
  for each 12-bit block of the update, each copy behind a clock gate of its
  own; the bench passes all 12 runs with the same figures, and a trial top
  build on it read -0.064 ns at placement, -0.227 ns after the clock tree and
  -0.843 ns at global route (-107.5 ns in all), against -0.334, -0.576 and
  -0.966 ns (-74.0 ns) on flow-45. At global route the worst path moves to
  the memory word's expansion (`token3_valid` into `u2_power`), and many
  integrator paths lie near -0.7 ns, so the change alone is not expected to
  close the top (rows `trial-select-copies` of `runs/runs.csv`, commit
  7418ece). The merged integrator changes and the two ECO rounds (above) are
  not yet routed.
- The partition's `rst_n` budget is met in the RTL and SDC since commit
  694dc86 (static timing takes no arc through a register's clear pin, so
  `rst_n` reaches only the reset stage's recovery check: +2.31 ns at placement
  of flow-47); the partition with it is not yet signed off, and the top's
  `levels` item stays open until it is.
- A stricter copy of the kit's antenna deck, which sign-off does not run,
  marks two gates inside the partition at cumulative ratios of 217.8 and 204.5
  against 200 (at (373.5, 880.5) and (51.2, 832.2) um in the partition), on
  the partition's GDS of flow-44 and on the top's GDS of flow-45 after the
  second ECO (built at commit f17f1b5) alike; the top's own
  wiring has no marker there. `signoff help closing` (ihp-sg13g2) says that
  with this deck a ratio up to 220 may stand; both are listed here all the
  same.
- With the clock gates open during reset, a missing reset on a gated register
  whose next state in reset is its reset value no longer shows in any run
  (partition mutant 96, `runs/mutant_survivors.rst`; a survivor again in the
  partition's sign-off at bd96c94).
- `make signoff` was not run in one piece from an empty folder, which takes
  longer than a working session here (the top's detailed routing alone about
  two hours, its ECO one). The targets ran one by one in one build folder: the
  partition to its views and GDS and the top to routing in earlier runs, then
  the top's ECO with the make rule's command, `make top-final`, `make
  signoff-band` and `make signoff-top` with `--record`, `make
  signoff-scripts`, and the read-outs' commands. Build stamps were written
  again by hand five times after changes that the earlier stages do not take,
  the last after the ECO's setup repair and the top's settings changed (commit
  f17f1b5), as recorded in `runs/flow_top_flow45.rst`.
- The partition places 2.7 times the planned 18,000 cells (flow-44) and the
  top's own logic 2.6 times the planned 11,000 (flow-45); the multipliers alone take about 22,000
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
| `make signoff` | both levels to GDS, `signoff run` at each (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), the project's own checks on the final databases, and flat timing, layout figures and IR maps from sign-off's results |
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
| `tests/` | the project's own checks (floorplan, log unit proof, prefix adder proof, domain audit, four-state runs, scan flush, flat timing, layout measurements) and their cases |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface, design review, integration notes |
