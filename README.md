# Retezat-SFC

Retezat-SFC is the subband feedback canceller of a four-operator band-selective
cellular repeater, in IHP SG13G2 at 140 MHz. Four copies of one hardened band
partition (`sfc_band`) each split an operator band into 16 subbands, cancel the
antenna coupling in every subband with a complex NLMS filter, apply the loop
gain and rebuild the band. The top (`retezat_sfc`) holds the isolation
estimator that caps each carrier's gain at isolation minus a margin, the
register port and the power sequencer of band D, whose supply the board
switches off. The design uses 13 SRAMs of the kit.

![Top final database, band D at the north, cells and fill only (run flow-45, after the ECO)](runs/retezat_sfc_final.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the notes
for chip integration in `doc/integration.rst`.

## Status

Both levels were implemented from synthesis in one build folder: the
partition as run flow-44 and the top on it as run flow-45
(`runs/flow_partition_flow44.rst`, `runs/flow_top_flow45.rst`). The partition's
sign-off ends in SIGNOFF OPEN with 27 checks passing and one open item, the
top's share of the period on the partition's `rst_n` (30% against the 60% of
`signoff/sfc_band.toml`), at commit e1bbe7f
(`runs/signoff_sfc_band_flow44.txt`). The top of flow-45 was routed with no
marker. A full `signoff run` of the top judged the final stage run on that
routed database without the ECO, in a scratch build, at commit b38b1fb
(`runs/signoff_top_flow45.rst`): SIGNOFF FAIL with 25 checks passing, among
them lvs, clocks, IR (VDD 0.62% against 1%), power (283.4 mW), equiv, crossings
and mutants; the final netlist passes all 12 gate-level runs from random
starts; setup misses by 1.999 ns, hold by 0.364 ns and the slew and load limits
at 11 pins, which the ECO repairs; and drc finds 8 M1.b markers at the west edge
of the 64x64 memory, where the ECO cuts the rows back. The ECO's detailed
routing now converges (commit b6cf89c, rows are cut only beside the memories),
and the flow's final database and GDS of the top come from it. Sign-off's
checks of that final database (`--only` runs, commit b6cf89c) pass hold at
every corner, the electrical limits, the gate-level runs of the final netlist
and lvs, IR (VDD 0.62%), power (283.7 mW), clocks, equiv and routing; setup misses by 2.922 ns, through two chains of 17 and 25
`sg13g2_buf_1` that the ECO's own setup repair strung on the integrator's
renormalization path.
Every open sign-off item is in `signoff/pending`.
The table gives each figure with the run (`runs/runs.csv`) and commit that
made it. Placement slacks are at the slow corner with ideal clocks, placement
parasitics, 5% derates and 0.2 ns uncertainty. Routed slacks are sign-off's,
with its own extraction at each corner.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Latency | at most 84 samples, equal on all bands | 82 samples on every band | partition sign-off, flow-44 |
| Throughput | one sample a band every 20 cycles | 20.00 cycles | partition sign-off, flow-44 |
| Bench runs | every run passes | 12 of 12; in closed_loop band A reaches 30 dB at frame 2,130 and band C at 1,675, and band B (-30 dB coupling) peaks at 176 under its cap of 242 | partition sign-off, flow-44 |
| Gate-level bench | every run on both netlists | partition: 24 of 24 items, both netlists from three random starts and all ones; top: 24 of 24 items, the synthesized and the final netlist (after the ECO) each from seed1 to seed3 and all ones | partition sign-off, flow-44; top sign-off checks, flow-45 final, b6cf89c |
| Coverage | 90% of lines and branches | partition 97.9% and 94.9%; top 98.9% and 96.8% on flow-43, and CI's run at dac61b6 passes both bars | partition sign-off, flow-44; top sign-off, flow-43 |
| Mutants | 26 of 30 and 14 of 20 | partition 27 and 17; top 28 and 16 on flow-43, and CI's run at dac61b6 passes both bars (`runs/mutant_survivors.rst`) | partition sign-off, flow-44; top sign-off, flow-43 |
| Partition cells | 18,000 placed, TAPS 3 to 5 | 48,960 placed at TAPS 3 (2.7 times), 51,833 final | flow-44 |
| Top's own cells | 11,000 placed | 28,988 placed, 33,608 routed | flow-45 |
| Partition utilization | 54% | 53.5% placed, 57.1% routed | flow-44 |
| Partition placed WNS | -0.36 ns or better | +0.022 ns | flow-44, 7eb1be6 |
| Top placed WNS | -0.36 ns or better | -0.334 ns, the integrator's renormalization (`u3_power` into `word_q`) behind one gate on 80 fF | flow-45, aacb98a |
| Partition routed setup / hold | met at every corner | +0.161 ns / +0.050 ns | partition sign-off, flow-44 |
| Partition DRC, LVS, antenna, IR, power | clean; drop within the limit | clean; IR 0.13%; 59.5 mW | partition sign-off, flow-44 |
| Top global route | no overflow in the columns | no overflow (`runs/retezat_sfc_congestion.png`) | flow-45, aacb98a |
| Top routed setup / hold | met at every corner | after the ECO: setup -2.922 ns (285 endpoints; two rebuffer chains of the ECO on the integrator's renormalization), hold met at every corner (+0.0055 ns); flat timing agrees on setup and reads hold -0.372 ns at the output out_d_re[15], not traced (`runs/flat_timing_flow45.txt`); without the ECO: setup -1.999 ns, hold -0.364 ns | top sign-off checks, flow-45 final, b6cf89c; flow-45 without the ECO, b38b1fb |
| Top electrical | within the Liberty limits | pass after the ECO (without it: 9 slew misses, worst 3.013 ns against 2.507, and two memory outputs over 64 fF) | top sign-off checks, flow-45 final, b6cf89c |
| Top clocks | sign-off's skew and slew limits | pass; clk latency 3.09 to 4.28 ns at the slow corner (`runs/measure/layout_retezat_sfc_flow45_route.md`) | top sign-off, flow-45 without the ECO, b38b1fb |
| Top IR drop | at most 1.0% | VDD 0.62% (7.48 mV), VDD_D 0.16%, VSS 0.32% (flow-43: 2.37%); maps in `runs/ir/` | top sign-off checks, flow-45 final, b6cf89c |
| Top DRC, LVS, other checks | clean; pass | after the ECO: lvs, antenna, routing and 18 other checks pass, drc had not ended at this commit; without the ECO: drc finds 8 M1.b markers beside the 64x64 memory, which the ECO cuts back | top sign-off checks, flow-45 final, b6cf89c; top sign-off, flow-45 without the ECO, b38b1fb |

The partition's sign-off ran as one `signoff run` with `--record`. On the
top, the checks of the routed database ran in three parts, each with its own
`--out` (`runs/signoff_top_flow45_route.rst`). The top's own checks ran on the
routed database too: the domain audit, the scan flush of all 20 chains and the
four-state band D runs pass.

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
  open during reset (commit 2b9504e), and the partition's gate-level runs from
  random starts pass (flow-44). The top's synthesized netlist passes every run from
  the same starts (flow-45).
- The partition of flow-44: every sign-off check but `sdc` passes, among them
  setup, hold, electrical, clocks, drc, lvs, antenna, IR and gatesim.
- The band D sequencer's paths to the configuration sender: the run flag is
  registered in the sender (commit 9be6c56), and placement no longer misses
  on them (flow-45).
- The top's global route without overflow (review row R4) on the stronger grid
  (`runs/retezat_sfc_congestion.png`, flow-45).
- The top's clock tree, balanced by `flow/retezat_sfc/clock_tree.tcl`
  (`runs/flow_top_clock_tree.rst`).
- The project's own checks, each with a failing case, in CI (`make ci`, 24
  checks, 44 minutes with NUM_CORES=12, from a fresh clone with an empty
  HOME at commit dac61b6, and again 24 of 24 with NUM_CORES=4 at commit
  91ab795): the floorplan and scan targets, the log unit's
  proof, the band D domain audit, the four-state runs in Icarus, the scan flush
  of the placed partition, the congestion map's failures. Coverage and mutants
  of both levels run in CI.
- The scan flush of the final partition of flow-44 passes on all 8 chains.
- On the final top of flow-45 after the ECO (commit b6cf89c,
  `runs/signoff_top_flow45.rst`): sign-off's hold at every corner,
  electrical, gatesim of both netlists, lvs, IR, power, clocks, equiv,
  crossings and routing pass; the domain audit, the scan flush of all 20
  chains and both four-state band D runs pass on its netlist.
- On the routed top of flow-45: sign-off's clocks and IR checks pass (the
  stronger grid: TopMetal1 straps of 6 um every 37.8 um with two-cut via
  stacks, TopMetal2 straps of 16 um); the domain audit, the scan flush of all
  20 chains with band D powered and pwr_d_en held, and both four-state band D
  runs pass (`runs/signoff_top_flow45_route.rst`).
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

- The partition's `rst_n` budget: its SDC gives the top 30% of the period on
  `rst_n`, against the 60% that `signoff/sfc_band.toml` holds every port to, since
  the 30 clock gate enables that `rst_n` now drives miss by 0.99 ns at 60% (flow
  extraction of flow-44). A register inside the partition that keeps the
  internal reset one cycle longer and opens the gates from its own output would
  take `rst_n` off those paths, but static timing still follows its clear
  pin's arc to the gates, so that needs a false path from `rst_n` through that
  register with a proof; it was not built.
- The top's setup: -2.922 ns after the ECO on 285 endpoints of the
  integrator. The ECO's setup repair read -0.479 ns in its own view (placement
  estimates on the nets it changed) and strung two chains of 17 and 25
  `sg13g2_buf_1` on the worst path, 6.2 ns of its 9.3 ns once routed
  (`runs/signoff_top_flow45.rst`). The clock tree stage already removes such
  chains after its repair; the ECO does not yet, nor does it repair by sizing
  alone. Without the ECO the same path read -1.999 ns.
- Flat timing across the hierarchy reads hold -0.372 ns at the slow corner
  into the output `out_d_re[15]` of the final top, which sign-off's hold check
  passes; the difference was not traced (`runs/flat_timing_flow45.txt`).
- The top's ECO moved cells beside the partitions until commit b6cf89c: with
  rows cut there too, its detailed routing still had 594 markers after ten
  iterations in one 200 um window of the east column; with rows cut only beside
  the memory it reached no marker after 21 iterations (about two hours on 7
  threads). It ran in a scratch folder and its result was copied into the build
  (`runs/flow_top_flow45.rst`).
- A stricter copy of the kit's antenna deck, which sign-off does not run,
  marked two gates of the partition of flow-44 at cumulative ratios of 217.8
  and 204.5 against 200 (at (373.5, 880.5) and (51.2, 832.2) um in its GDS);
  on flow-43's top GDS it had marked two gates at band B's east edge at 270.
  It was not run on a GDS of flow-45's top.
- With the clock gates open during reset, a missing reset on a gated register
  whose next state in reset is its reset value no longer shows in any run
  (partition mutant 96, `runs/mutant_survivors.rst`).
- `make signoff` was not run in one piece. This build ran its targets one by
  one from an empty folder: the partition to its views and GDS, its sign-off,
  the top to GDS, the top's sign-off in parts and the project's scripts. Build
  stamps were written again by hand four times after changes that the earlier
  stages do not take, the last after the ECO's row rule changed (commit b6cf89c),
  which no partition stage takes (`runs/flow_partition_flow44.rst`,
  `runs/flow_top_flow45.rst`).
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
