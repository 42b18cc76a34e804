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

The last layout signed off at both levels is run flow-55 (`runs/flow_build_flow55.rst`). Its layout was made by
`make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--record RUN=flow-55` in a fresh clone at ab49794 with an empty
build folder, and both levels were signed off at 94960e6 on that layout: `SIGNOFF PASS` for the partition (29
checks) and the top (30 checks), and under the release bars at f436413 (30 and 31 checks). Run flow-56, the same
command with `SIGNOFF_FLAGS=--release` at f436413 from an empty build folder, gave the same netlists and DEF and
`SIGNOFF PASS` at both levels. Release 1.0 (fedb986, `doc/release_1.0.rst`) is the previous release.

The current RTL mends the sample sequencer for relocks at the end of grid frames 0 and 1 (a0d7b02), so flow-55's
top is not the current RTL's. Run flow-57 (`runs/flow_build_flow57.rst`) built the layout of 15c69f0 with
`make signoff` from an empty build folder. Its partition equals flow-55's and signs off, under the release bars
too. Its top meets the global-route aim but fails sign-off on one item: the 64x64 memory's output `A_DOUT[7]`
drives 66.27 fF against its limit of 64 fF. The current RTL therefore has no signed-off top layout. The table
gives flow-55's figures except where it names flow-57.

Placement and global-route slacks are the stages' own, at the slow corner with 5% derates and 0.2 ns
uncertainty. Routed slacks are sign-off's, with its own extraction at each corner.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Latency, throughput | at most 84 samples; one sample a band every 20 cycles | 82 samples on every band, and `p` cycles more in the 17 slots around a relock of `p` cycles; 20.00 cycles | sign-off of both levels, flow-55, sign-off at 94960e6 on the layout of ab49794 |
| Bench, gate-level bench | every run passes | 12 of 12 runs; 24 of 24 gate-level items at each level | sign-off, flow-55, sign-off at 94960e6 on the layout of ab49794 |
| Coverage | 90% of lines and branches | partition 97.7% and 94.7%; top 98.8% and 96.7% | sign-off, flow-55, sign-off at 94960e6 on the layout of ab49794 |
| Mutants | 85% and 70% | partition 96.7% and 95.0%, top 96.7% and 80.0%, by the design's own bench (`runs/mutant_survivors.rst`) | sign-off, flow-55, sign-off at 94960e6 on the layout of ab49794 |
| Die area | partition at most 2,040,000 um2; top at most 10,500,000 um2 | 2,027,875 and 10,482,264 um2 | sign-off goals, flow-55, sign-off at 94960e6 on the layout of ab49794 |
| Partition cells, utilization | 18,000 placed; 54% | 48,845 placed, 51,792 final; 53.4% placed | flow stages, flow-55, layout at ab49794 |
| Top's own cells | 11,000 placed | 30,111 placed, 34,171 final | flow stages, flow-55, layout at ab49794 |
| Top placed / global route WNS | -0.36 ns or better | +0.423 ns / +0.048 ns, also before the global-route repair (flow-55: +0.226 / -0.581 ns) | flow stages, flow-57 at 15c69f0 |
| Partition setup / hold | met, setup at least +0.05 ns | +0.067 ns / +0.049 ns | partition sign-off, flow-55, sign-off at 94960e6 on the layout of ab49794; the same in flow-57 at 15c69f0 |
| Top setup / hold | met, setup at least +0.05 ns | +0.104 ns / +0.033 ns in every mode | top sign-off, flow-55, sign-off at 94960e6 on the layout of ab49794 |
| Top sign-off at the current RTL | `SIGNOFF PASS` | `SIGNOFF FAIL`: `electrical`, one pin at 66.27 fF against 64 fF; setup +0.059 ns, hold +0.036 ns, the other 29 checks pass (Open) | top sign-off, flow-57 at 15c69f0 (`runs/signoff_top_flow57.txt`) |
| Flat timing | met in every mode and corner | setup +0.067 ns, hold +0.033 ns | `runs/flat_timing_flow55.txt`, flow-55, sign-off at 94960e6 on the layout of ab49794 |
| IR drop | 2% at 1.25 times peak power; shares 0.75% and 1.25% | partition 0.08%; top VDD 0.64%, VDD_D 0.17%, VSS 0.24%; worst sum 0.91% | sign-off and `make acceptance-ir`, flow-55, sign-off at 94960e6 on the layout of ab49794 |
| Power | | partition 61.7 mW, top 293.4 mW, over the workload's noise window | sign-off, flow-55, sign-off at 94960e6 on the layout of ab49794 |
| DRC, LVS, antennas | clean | clean at both levels; stricter antenna deck: no marker at either level | sign-off and `make antenna-strict`, flow-55; sign-off at 94960e6, stricter deck at ab49794 |
| Clocks | sign-off's skew and slew limits | pass; top `clk` latency 3.08 ns, skew 0.47 ns, port skew 0.30 ns | top sign-off, flow-55, sign-off at 94960e6 on the layout of ab49794 |
| Clock spread | about 0.3 ns among a level's registers | partition 0.670 ns, top `clk` 0.775 ns at the slow corner (Open) | `runs/measure/layout_*_flow55.md`, flow-55, sign-off at 94960e6 on the layout of ab49794 |

Figures without a run name in their source are from run flow-55: flow stages at ab49794, sign-off, read-outs and
acceptance checks at 94960e6 on that layout (`runs/flow_build_flow55.rst`). The read-outs and acceptance checks of
flow-57 were not run.

![Top of flow-55 from its GDS, partitions with their own wiring (Metal2 to Metal5)](runs/retezat_sfc_layout.png)

![Top of flow-57 (15c69f0, not signed off) from its GDS, drawn by flow/common/gds_picture.py as `make picture-layout` does](runs/retezat_sfc_layout_flow57.png)

Closed in flow-55 (tests in the design's bench from 221d741, signed off at 94960e6):

- A window that a relock lengthens takes its sample up to window cycle 21 (`slip`).
- The 17 output slots around a relock show every band's output, `p` cycles late (`slip`, `relock_tone`).
- Band D's loss handling follows the loss reset alone. Short drops set `LOST`, short pulses in step 1 only
  prolong the wait, and a `POWER_UP` met by a loss leaves `LOST` set or is taken (`bandd_cycle`).
- A core reset while an access's acknowledge crosses to `reg_clk` holds the access until after the integrator
  clear (`rst_reg`).
- The canceller's simulation checks judge nothing before reset has acted. Gate simulation from random start 2
  failed on the top's synthesized netlist at ab49794 without this.
- The top's placed WNS is +0.226 ns (flow-55, ab49794), and the band D sequencer's `run` no longer limits it.
- Flow-55 under the release bars: `signoff run --release` at f436413 on the layout of ab49794 gives `SIGNOFF PASS`
  for the partition (30 checks) and the top (31 checks), setup +0.067 / +0.104 ns and hold +0.049 / +0.033 ns
  (`runs/signoff_sfc_band_flow55_release.txt`, `runs/signoff_top_flow55_release.txt`).
- CI: 27 of 27 from a fresh clone with an empty HOME at 94960e6 (NUM_CORES=7, 28 minutes), at 8c94fd4
  (NUM_CORES=14, 21 minutes) and at d97abdc (NUM_CORES=7, 31 minutes).

Closed since flow-55 (design's bench at 0d6576d, layout of flow-57 at 15c69f0):

- A relock at the end of grid frame 0 or 1 moves every output slot by its `p` cycles, and every lane shows its
  band's outputs (`relock_tone`, with relocks at the end of grid frames 0, 1 and 2; it fails on the RTL of e421d75).
- The top's global-route WNS is +0.048 ns before and after the stage's repair in flow-57 (flow-55: -0.581 ns). The
  top repairs slew to half the Liberty limit at placement and at the clock tree, and repairs at global route
  (`runs/timing_top_closure.rst`, trials in `runs/flow_build_flow57.rst`).
- A rebuild from an empty build folder reproduces a layout: flow-56 at f436413 gave flow-55's netlists and DEF,
  and flow-57 gave flow-55's partition databases and views.
- CI: 27 of 27 from a fresh clone with an empty HOME at 90a7671, which holds the RTL, bench and flow of flow-57
  (NUM_CORES=4, 38 minutes, beside flow-57), and at 6dc23f5 with the ECO mend and the flow-57 records
  (NUM_CORES=12, 27 minutes). Later commits change only this file.

Open:

- The top of flow-57 (15c69f0) fails sign-off on one item: `u_estimator.u_integrator.u_ram.u_ram/A_DOUT[7]` drives
  66.27 fF against 64 fF at the slow corner. The ECO's second round buffered the output beside it, and that
  round's reroute lengthened this wire from 61.7 fF in the ECO's view. From 85c6836 the ECO buffers the 64x64 memory's outputs from 57.6 fF, 90%
  of the limit. On a copy of flow-57's routed top, both ECO rounds then left no pin over its limit on sign-off's
  extraction (worst 56.4 fF), but no layout of 85c6836 has been built or signed off. Until a top of the current
  RTL signs off, the read-outs, acceptance checks and hand-off of flow-57 are not run, and the documents' figures
  stay flow-55's.
- The clock spread is explained but not reduced: 0.670 ns in the partition and 0.775 ns at the top in flow-55
  (read-outs at 94960e6). In flow-52 at 8891174 the 5% derates made 0.21 and 0.28 ns of it
  (`runs/clock_trees_flow52.rst`).
- Mutant survivors, the same in flow-55 and flow-57: top 4, 94, 103 and 108; partition 13 and 109 and top 95 are
  caught only by the extra bench, which does not count at a release.
- Cell counts of flow-57 (15c69f0) are 2.7 times the first estimates (`doc/specification.rst`, Sizes). No tool here
  reads the UPF; the power-intent check stands in.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: runs `.ci/run` (sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition's flow through placement, the early sign-off runs and the project's own checks) |
| `tb/run.sh` | builds the testbench in Verilator and runs every run |
| `make band-place`, `make top-place` | synthesis, floorplan, power grid and placement of each level, one database a stage under `build/` |
| `make band-final band-views`, `make top-final` | clock tree, global and detailed routing, the ECO on sign-off's extraction, final database and GDS of each level, and the partition's views |
| `make congestion-map`, `make ir-maps`, `make flat-timing` | pictures of the global route's congestion and of sign-off's IR drop, and flat timing across the hierarchy |
| `make antenna-strict` | the stricter antenna deck on both levels' GDS (`tests/antenna_strict`) |
| `make signoff` | both levels to GDS, `signoff run` at each (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars; sign-off refuses the two together), the project's checks on the final databases (scan flush, floorplan, power intent), the read-outs (flat timing, layout figures, IR maps, congestion map, pictures, clock report), the acceptance checks, the hand-off views and the stricter antenna check; `-j2` runs the partition's sign-off beside the top's flow |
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
