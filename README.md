# Retezat-SFC

Retezat-SFC is the subband feedback canceller of a four-operator band-selective
cellular repeater, in IHP SG13G2 at 140 MHz. Four copies of one hardened band
partition (`sfc_band`) each split an operator band into 16 subbands, cancel the
antenna coupling in every subband with a complex NLMS filter, apply the loop
gain and rebuild the band. The top (`retezat_sfc`) holds the isolation
estimator that caps each carrier's gain at isolation minus a margin, the
register port and the power sequencer of band D, whose supply the board
switches off. The design uses 13 SRAMs of the kit.

![Top final database, band D at the north, cells and fill only (run flow-52)](runs/retezat_sfc_final.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the notes
for chip integration in `doc/integration.rst`.

## Status

State after commit 20f01c2, the last change to the flow and the checks.
Figures come from run flow-52: `make -k signoff NUM_CORES=10
SIGNOFF_FLAGS=--record` at commit 8891174, from an empty build folder, in one
piece (165 minutes; `runs/flow_build_flow52.rst`). Commit 20f01c2 changes only
the stricter antenna check's script after that run, and the integration notes.

- **Partition: signed off.** `SIGNOFF PASS` (28 checks,
  `runs/signoff_sfc_band_flow52.txt`): setup +0.083 ns at the slow corner,
  hold +0.046 ns, drc, lvs, IR and gatesim all pass.
- **Top: signed off.** `SIGNOFF PASS` (30 checks,
  `runs/signoff_top_flow52.txt`), among them levels (the partition's run
  above), slack at every mode and corner (setup +0.016 ns, hold +0.050 ns),
  drc, lvs, IR, gatesim, clocks, electrical, power, coverage and mutants.
- **The project's checks** in the same run: the scan flush of the
  partition's 8 chains and the top's 20, the domain audit of the routed top,
  the four-state band D runs on the final top netlist, flat timing, layout
  figures and IR maps, all committed under `runs/`. The last target, the
  stricter antenna check, failed in the run because its deck wrote no report
  to the relative path that make gave it; with the script repaired (commit
  20f01c2) it passes on flow-52's GDS of both levels.

Flow change since flow-48 and flow-51 (commit 8891174): a diode beside each
input port that is no clock source, inside each level, before global routing
(83 in the partition, 180 in the top). On flow-51's top GDS the stricter
antenna deck had marked the hold buffer behind band A's `gain_val[5]` at a
cumulative ratio of 247.3: the top's diode for that pin stood 42 um away and
joined the net only through Metal5. Flow-52's top passes that deck.

Flow-48 (partition, commit 3a0341d) and flow-51 (top, commit 86d82ef) were
the previous `SIGNOFF PASS` runs, at setup +0.051 ns and +0.047 ns.

The table gives each figure with the run (`runs/runs.csv`) and commit that
made it. Placement slacks are at the slow corner with ideal clocks, placement
parasitics, 5% derates and 0.2 ns uncertainty. Routed slacks are sign-off's,
with its own extraction at each corner.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Latency | at most 84 samples, equal on all bands | 82 samples on every band | sign-off of both levels, flow-52 (8891174) |
| Throughput | one sample a band every 20 cycles | 20.00 cycles | sign-off of both levels, flow-52 (8891174) |
| Bench runs | every run passes | 12 of 12; in closed_loop band A reaches 30 dB at frame 2,130 and band C at 1,675, and band B (-30 dB coupling) peaks at 176 under its cap of 242 | sign-off of both levels, flow-52 (8891174) |
| Gate-level bench | every run on both netlists | 24 of 24 items at each level: both netlists from three random starts and all ones | sign-off, flow-52 (8891174) |
| Coverage | 90% of lines and branches | partition 97.9% and 95.0%; top 98.9% and 96.8% | sign-off, flow-52 (8891174) |
| Mutants | 26 of 30 and 14 of 20 | partition 29 and 18 (96.7%, 90.0%); top 28 and 16 (93.3%, 80.0%) (`runs/mutant_survivors.rst`) | sign-off, flow-52 (8891174) |
| Partition cells | 18,000 placed, TAPS 3 to 5 | 48,823 placed at TAPS 3 (2.7 times), 51,784 final | flow-52, 8891174 |
| Top's own cells | 11,000 placed | 30,222 placed, 34,683 final | flow-52, 8891174 |
| Partition utilization | 54% | 53.4% placed, 57.0% routed | flow-52, 8891174 |
| Partition placed WNS | -0.36 ns or better | -0.030 ns | flow-52, 8891174 |
| Top placed WNS | -0.36 ns or better | -0.686 ns, u2_carrier into u_sums.previous (the accumulator's 32-way read); closed by the ECO | flow-52, 8891174 |
| Partition routed setup / hold | met at every corner | +0.083 ns / +0.046 ns | partition sign-off, flow-52, 8891174 |
| Partition DRC, LVS, antenna, IR, power | clean; drop within the limit | clean; IR 0.10% (1.21 mV); 59.8 mW; the stricter antenna deck marks no gate | partition sign-off and `make antenna-strict`, flow-52, 8891174 and 20f01c2 |
| Top global route | no overflow in the columns | no overflow reported by the router | flow-52, 8891174; congestion map of flow-49 (`runs/retezat_sfc_congestion.png`) |
| Top routed setup / hold | met at every corner | +0.016 ns / +0.050 ns; flat timing across the hierarchy (`runs/flat_timing_flow52.txt`) reads -0.016 ns of setup in func at the slow corner on a scan data pin (Open, below) and +0.018 ns of hold at out_d_im[0] by its reference register | top sign-off, flow-52, 8891174 |
| Top electrical | within the Liberty limits | pass | top sign-off, flow-52, 8891174 |
| Top clocks | sign-off's skew and slew limits | pass; clk latency 3.02 ns at the slow corner, skew 0.41 ns, port skew 0.21 ns, clock slew 100 ps | top sign-off, flow-52, 8891174 |
| Top IR drop | at most 1.0% | VDD 0.61% (7.33 mV), VDD_D 0.16% (1.97 mV), VSS 0.25% (2.99 mV); maps in `runs/ir/` | top sign-off, flow-52, 8891174 |
| Top power | | 285.5 mW | top sign-off, flow-52, 8891174 |
| Top DRC, LVS, antenna | clean | clean; the stricter antenna deck marks two gate polygons at 200.4 and 200.1, under the allowance of 220 | top sign-off and `make antenna-strict`, flow-52, 8891174 and 20f01c2 |

Closed:

- The specification, interface, review table and integration notes; the
  reference model; the full RTL at full size (four partitions, 13 SRAMs); the
  self-checking testbench (12 runs with `tb/run.sh`; 12 of 12 pass in sign-off's
  bench check of flow-52).
- The closed-loop gain (review rows R11 and S3): the limiter raises a carrier's
  gain at most once in 16 evaluations, with three steps of room under its cap.
- Constraints for every mode; the flow of both levels from synthesis to GDS,
  one database a stage, with two scripted ECO rounds at each level on
  sign-off's extraction of the routed database.
- `make signoff` in one piece from an empty build folder (flow-52): both
  levels to GDS, `SIGNOFF PASS` at both, the project's checks and read-outs.
- The stricter antenna deck of `signoff help closing`, which sign-off does not
  run: now a project check (`make antenna-strict`, in `make signoff`; its cases
  in CI). Flow-51's top gate at 247.3 is gone with the port diodes.
- The partition's `rst_n` budget (60% of the period to the top), met since the
  reset stage of commit 694dc86. Static timing takes no arc through a
  register's clear pin, so `rst_n` reaches only the reset stage's recovery
  check.
- The random-start gate-level miss (review row S5): the partition's clock gates
  open during reset (commit 2b9504e), and the gate-level runs of both levels
  from random starts pass on both netlists.
- The top's global route without overflow (review row R4), flow-49 to flow-52.
- The output hold figure of flat timing: it reads less than sign-off because
  its reference register for the port budgets lies inside band D
  (`tests/flat_timing/README.md`).
- The project's own checks, each with a failing case, in CI (`make ci`, 27
  checks). They cover the floorplan and scan targets, the log unit's and the
  prefix adder's proofs, the band D domain audit, the four-state runs in
  Icarus, the scan flush of the placed partition, the congestion map's
  failures and the stricter antenna check's cases. Coverage and mutants of
  both levels also run in CI: 27 of 27 from a fresh clone with an empty HOME
  at commit be6a65e (NUM_CORES=14, 22 minutes).
- RTL freeze at commit b846373. Changes since, each with its reason in its
  commit: the limiter's rise rule (failing bench run closed_loop, commit
  6cc3712); the log unit's prefix first stage (top sign-off's worst path on
  flow-42, commit b29b28c); the partition's clock gates open during reset (the
  top's gate-level miss from random starts, commit 2b9504e); band D's run flag
  registered in the configuration sender (the top's placement miss of 1.13 ns,
  commit 9be6c56); the integrator's leak decode a cycle ahead (the top's
  global-route miss of 1.63 ns with provisional views, commit 2d544a2); the
  integrator's renormalization shift (the clock tree stage's miss of 0.23 ns,
  commit b10bdf5, proved equal by yosys sat); the partition's reset stage (the
  partition's `rst_n` budget, commit 694dc86); the integrator's select copies,
  two-halves expansion, prefix adder and staged renormalization (the top's
  sign-off miss of -0.461 ns on flow-45 and the trial builds' worst paths,
  merge 5989e16, with the prefix adder proved in CI). The RTL has not changed
  since commit f81d278.

Open:

- Flat timing reads -0.016 ns of setup in func mode at the slow corner
  (flow-52), where sign-off, timing the partition by its views, passes. The
  path runs from the sequencer's `run` register through an input hold and the
  top's repeaters into band D's `scan_in[7]`, whose input buffer
  (`sg13g2_buf_1`) drives 0.29 pF to the chain head's scan data pin `SCD` at
  1.85 ns of slew. The flop selects `SCD` only while `scan_en` is 1, and in
  shift mode the path has 14.0 ns of slack; that is a reading, not a proof,
  and no exception was written. In flow-48 the partition's ECO had buffered
  that input; in flow-52 it did not.
- The top's setup margin at sign-off is +0.016 ns (flow-51: +0.047 ns); the
  ECO sizes to +0.05 ns in its own view. The worst paths before the ECO are
  in the isolation estimator: the integrator's `u2_carrier` into the
  accumulator's `previous` read, and the limiter's linear gain. They miss by
  up to 0.84 ns at flow-52's global route (8891174).
- The stricter antenna deck read the top's GDS differently at two thread
  counts: no gate at 5 threads on the trial build, two gate polygons at 200.4
  and 200.1 at 14 threads on flow-52, from the same DEF. The cause was not
  found; the higher reading stands in the table.
- With the clock gates open during reset, a missing reset on a gated register
  whose next state in reset is its reset value no longer shows in any run
  (partition mutant 96, `runs/mutant_survivors.rst`). It survives again in
  the partition's sign-off of flow-52, with mutants 13 and 109.
- The partition places 2.7 times the planned 18,000 cells and the top's own
  logic 2.7 times the planned 11,000; the multipliers alone take about 22,000
  cells of the partition in this library. The top's core is 2,379 x 4,362 um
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
| `make antenna-strict` | the stricter antenna deck on both levels' GDS (`tests/antenna_strict`) |
| `make signoff` | both levels to GDS, `signoff run` at each (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), the project's own checks on the final databases, flat timing, layout figures and IR maps from sign-off's results, and the stricter antenna check |
| `make pictures`, `make pictures-final` | layout pictures of the placed and of the final databases into `runs/` (final pictures now of flow-52, placement pictures of flow-48 and flow-51, which flow-52 shares) |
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
| `tests/` | the project's own checks (floorplan, log unit proof, prefix adder proof, domain audit, four-state runs, scan flush, flat timing, layout measurements, stricter antenna check) and their cases |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface, design review, integration notes |
