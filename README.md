# Retezat-SFC

Retezat-SFC is the subband feedback canceller of a four-operator band-selective
cellular repeater, in IHP SG13G2 at 140 MHz. Four copies of one hardened band
partition (`sfc_band`) each split an operator band into 16 subbands, cancel the
antenna coupling in every subband with a complex NLMS filter, apply the loop
gain and rebuild the band. The top (`retezat_sfc`) holds the isolation
estimator that caps each carrier's gain at isolation minus a margin, the
register port and the power sequencer of band D, whose supply the board
switches off. The design uses 13 SRAMs of the kit.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the notes
for chip integration in `doc/integration.rst`.

## Status

**Release 1.0** is commit fedb986 (`doc/release_1.0.rst`). Its figures come from run release-1.0: `make -j2 -k
signoff NUM_CORES=7 SIGNOFF_FLAGS=--release RUN=release-1.0` in a fresh clone with an empty build folder, in one
piece (`runs/flow_build_release10.rst`). Both levels end in `SIGNOFF PASS` under the release bars. Later commits
add `scripts/record_run.py` and change only records and documents.

Placement and global-route slacks are the stages' own, at the slow corner with 5% derates and 0.2 ns
uncertainty. Routed slacks are sign-off's, with its own extraction at each corner.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Latency, throughput | at most 84 samples; one sample a band every 20 cycles | 82 samples on every band; 20.00 cycles | sign-off of both levels, release-1.0 (fedb986) |
| Bench, gate-level bench | every run passes | 12 of 12 runs; 24 of 24 gate-level items at each level | sign-off, release-1.0 (fedb986) |
| Coverage | 90% of lines and branches | partition 97.9% and 95.0%; top 98.9% and 96.8% | sign-off, release-1.0 (fedb986) |
| Mutants | 85% and 70% | partition 96.7% and 95.0%, top 96.7% and 80.0%, by the design's own bench (`runs/mutant_survivors.rst`) | sign-off, release-1.0 (fedb986) |
| Die area | partition at most 2,040,000 um2; top at most 10,500,000 um2 | 2,027,875 and 10,482,264 um2 | sign-off goals, release-1.0 (fedb986) |
| Partition cells, utilization | 18,000 placed; 54% | 48,845 placed, 51,792 final; 53.4% placed | flow stages, release-1.0 (fedb986) |
| Top's own cells | 11,000 placed | 29,792 placed, 34,013 final | flow stages, release-1.0 (fedb986) |
| Top placed / global route WNS | -0.36 ns or better | -0.375 ns / -0.241 ns (Open at placement) | flow stages, release-1.0 (fedb986) |
| Partition setup / hold | met, setup at least +0.05 ns | +0.067 ns / +0.049 ns | partition sign-off, release-1.0 (fedb986) |
| Top setup / hold | met, setup at least +0.05 ns | +0.070 ns / +0.013 ns in every mode | top sign-off, release-1.0 (fedb986) |
| Flat timing | met in every mode and corner | setup +0.067 ns, hold +0.013 ns | `runs/flat_timing_release10.txt`, release-1.0 (fedb986) |
| IR drop | 2% at 1.25 times peak power; shares 0.75% and 1.25% | partition 0.08%; top VDD 0.67%, VDD_D 0.17%, VSS 0.33%; worst sum 0.94% | sign-off and `make acceptance-ir`, release-1.0 (fedb986) |
| Power | | partition 61.7 mW, top 294.2 mW, over the workload's noise window | sign-off, release-1.0 (fedb986) |
| DRC, LVS, antennas | clean | clean at both levels; stricter antenna deck: no marker at either level | sign-off and `make antenna-strict`, release-1.0 (fedb986) |
| Clocks | sign-off's skew and slew limits | pass; top `clk` latency 3.14 ns, skew 0.55 ns, port skew 0.35 ns | top sign-off, release-1.0 (fedb986) |
| Clock spread | about 0.3 ns among a level's registers | partition 0.670 ns, top `clk` 0.859 ns at the slow corner (Open) | `runs/measure/layout_*_release10.md`, release-1.0 (fedb986) |

Every figure in the table is from run release-1.0 at fedb986.

![Top of release 1.0 from its GDS, partitions with their own wiring (Metal2 to Metal5)](runs/retezat_sfc_layout.png)

Closed for release 1.0:

- The top's two TM2.bR markers of flow-53: top-level signals now route up to TopMetal1, below the 16 um
  TopMetal2 straps (trial-54 and release-1.0).
- Flat timing reads the constraints that the top's sign-off wrote, so its port budgets count from sign-off's
  reference register, and passes in every mode and corner (`tests/flat_timing/README.md`).
- The top's setup before the ECO: routed at +0.141 ns, and the ECO changes 378 and 3 cells (release-1.0 at
  fedb986, `runs/timing_top_closure.rst`).
- The hand-off views, read back, and `signoff run --release` at both levels, in `make signoff`.
- The acceptance checks and the power-intent check pass on the release build. Each has been seen to fail on its
  cases.
- CI: 27 of 27 from a fresh clone with an empty HOME at e12f6e3, the release commit with the record script added
  (NUM_CORES=3, 38 minutes), and at cbc6199 with the release records (NUM_CORES=14, 24 minutes).

Open:

- Top placed WNS -0.375 ns (release-1.0 at fedb986), 15 ps outside -0.36 ns, on the band D sequencer's `run` into band D's upper scan
  inputs. Three estimator fixes and the margin trials are in `runs/timing_top_closure.rst`.
- The clock spread is explained but not reduced: 0.670 ns in the partition and 0.859 ns at the top in release-1.0
  at fedb986. In flow-52 at 8891174 the 5% derates made 0.21 and 0.28 ns of it (`runs/clock_trees_flow52.rst`).
- Mutant survivors in release-1.0 at fedb986: top 4, 20, 94, 102 and 107; partition 13 and 109 and top 95 are caught only by the extra bench,
  which does not count at a release.
- Cell counts of release-1.0 are 2.7 times the first estimates (`doc/specification.rst`, Sizes). No tool here reads the UPF; the
  power-intent check stands in.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: runs `.ci/run` (sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition's flow through placement, the early sign-off runs and the project's own checks) |
| `tb/run.sh` | builds the testbench in Verilator and runs every run |
| `make band-place`, `make top-place` | synthesis, floorplan, power grid and placement of each level, one database a stage under `build/` |
| `make band-final band-views`, `make top-final` | clock tree, global and detailed routing, the ECO on sign-off's extraction, final database and GDS of each level, and the partition's views |
| `make congestion-map`, `make ir-maps`, `make flat-timing` | pictures of the global route's congestion and of sign-off's IR drop, and flat timing across the hierarchy |
| `make antenna-strict` | the stricter antenna deck on both levels' GDS (`tests/antenna_strict`) |
| `make signoff` | both levels to GDS, `signoff run` at each (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars), the project's checks on the final databases (scan flush, floorplan, power intent), the read-outs (flat timing, layout figures, IR maps, congestion map, pictures, clock report), the acceptance checks, the hand-off views and the stricter antenna check; `-j2` runs the partition's sign-off beside the top's flow |
| `make acceptance`, `make upf-check`, `make handoff` | the acceptance checks, the power-intent check and the hand-off views on a finished build |
| `make pictures`, `make pictures-final`, `make picture-layout` | layout pictures of the placed and final databases, and the small top picture from its GDS, into `runs/` |
| `scripts/record_run.py --tag TAG --run RUN --commit C --command CMD --build build` | copies a finished build's sign-off verdicts and figures and its read-outs into `runs/` |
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
