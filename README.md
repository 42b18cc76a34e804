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

The current RTL is signed off at both levels in run flow-60 (`runs/flow_build_flow60.rst`). Its layout was made
and signed off by `make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--record RUN=flow-60` at de2eb09, the build
folder empty when the run began: `SIGNOFF PASS` for the partition (29 checks) and the top (30 checks). Under the
release bars, `signoff run --release` at de2eb09 on that layout also gives `SIGNOFF PASS` (30 and 31 checks). The
read-outs, acceptance checks, hand-off and stricter antenna deck ran in the same command and passed. Release 1.0
(fedb986, `doc/release_1.0.rst`) is the previous release.

CI: 27 of 27 from a fresh clone with an empty HOME (`CI=true bash .ci/run`) at d4c4bd1 (NUM_CORES=14, 27 minutes);
the later commits change only this file.

Placement and global-route slacks are the stages' own, at the slow corner with 5% derates and 0.2 ns
uncertainty. Routed slacks are sign-off's, with its own extraction at each corner. Every figure in the table is
from flow-60 at de2eb09.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Latency, throughput | at most 84 samples; one sample a band every 20 cycles | 82 samples on every band, and `p` cycles more in the 17 slots around a relock of `p` cycles; 20.00 cycles | sign-off of both levels |
| Bench, gate-level bench | every run passes | 12 of 12 runs; 24 of 24 gate-level items at each level | sign-off |
| Coverage | 90% of lines and branches | partition 97.7% and 94.7%; top 98.8% and 96.7% | sign-off |
| Mutants | 85% and 70% | partition 96.7% and 95.0%, top 96.7% and 80.0%, by the design's own bench (`runs/mutant_survivors.rst`) | sign-off under the release bars |
| Die area | partition at most 2,040,000 um2; top at most 10,500,000 um2 | 2,027,875 and 10,482,264 um2 | sign-off goals |
| Partition cells, utilization | 18,000 placed; 54% | 48,845 placed, 51,792 final; 53.4% placed | flow stages |
| Top's own cells | 11,000 placed | 30,374 placed, 34,416 final | flow stages |
| Top placed / global route WNS | -0.36 ns or better | +0.423 ns / +0.046 ns, also before the global-route repair | flow stages |
| Partition setup / hold | met, setup at least +0.05 ns | +0.067 ns / +0.049 ns | partition sign-off |
| Top setup / hold | met, setup at least +0.05 ns | +0.076 ns / +0.035 ns in every mode | top sign-off |
| Top electrical | sign-off's limits | no pin over a limit; worst memory output 57.41 fF against 64 fF | top sign-off |
| Flat timing | met in every mode and corner | setup +0.067 ns, hold +0.035 ns | `runs/flat_timing_flow60.txt` |
| IR drop | 2% at 1.25 times peak power; shares 0.75% and 1.25% | partition 0.08%; top VDD 0.68%, VDD_D 0.17%, VSS 0.34%; worst sum 0.95% | sign-off and `make acceptance-ir` |
| Power | | partition 61.7 mW, top 293.3 mW, over the workload's noise window | sign-off |
| DRC, LVS, antennas | clean | clean at both levels; no TopMetal2 supply shapes under TM2.bR's 5.0 um (floorplan check); stricter antenna deck: no marker at either level | sign-off, `make floorplan-check` and `make antenna-strict` |
| Clocks | sign-off's skew and slew limits | pass; top `clk` latency 3.07 ns, skew 0.56 ns, port skew 0.29 ns | top sign-off |
| Clock spread | about 0.3 ns among a level's registers; top `clk` at most release 1.0's 0.859 ns slow and 0.452 ns fast | partition 0.670 ns; top `clk` 0.867 ns slow and 0.456 ns fast (Open) | `runs/clock_*_flow60.md` |

![Top of flow-60 from its GDS, partitions with their own wiring (Metal2 to Metal5)](runs/retezat_sfc_layout.png)

Open:

- In flow-60 (de2eb09) the top's `clk` spread is 0.867 ns at the slow corner and 0.456 ns at the fast corner, past
  release 1.0's 0.859 and 0.452 ns, and the partition's is 0.670 ns, against the aim of about 0.3 ns. The tree is
  balanced on the placement estimate, and sign-off's extraction of the routed clock wires differs from it by -0.30
  to +0.19 ns per register (flow-59, the same layout). Moving the clock gates to their registers' middle (trial e1,
  d09fc58: 0.924 / 0.410 ns) and then padding early branches in the ECO (trial e2: 0.961 / 0.444 ns) each made the
  routed spread larger at the slow corner (`runs/flow_build_flow60.rst`).
- Mutant survivors under the release bars in flow-60 (de2eb09): top 4, 94, 103 and 108; partition 13 and 109 and
  top 95 are caught only by the extra bench, which does not count at a release.
- Cell counts of flow-60 (de2eb09) are 2.7 times the first estimates (`doc/specification.rst`, Sizes). No tool
  here reads the UPF; the power-intent check stands in.
- The Sizes section of the specification gives 1,910 buffers and 28% for the top's mapping without a run. Neither
  matches flow-55 or flow-60 (1,933 and 1,959 buffers in `1_synth_stat.txt`), and the figure was not renewed.
- The flow's own final report of flow-60's top lists four pins over a fanout of 8 (`u_bandd_sequencer.pwr_d_en`
  and `token2_subband[8]` at 10), where sign-off's `electrical` check, which counts antenna diodes as
  capacitance, finds at most 8. Not traced further.
- Sign-off's drc runs the kit's KLayout deck, whose TM2.bR is a two-layer separation check that reports nothing
  between two lines that are both wider than 5.0 um (`tests/cases/tm2_wide_pair.py`, two 16 um lines 4 um apart
  over 200 um: no marker in deep, flat and tiled mode, `runs/flow_build_flow59.rst`). The floorplan check stands in
  for the TopMetal2 supply shapes. No signal is routed on TopMetal2 (sign-off's `wire_length_TopMetal2_um` is
  0.0), but the floorplan check's item on signal wires above TopMetal1 reads the placed databases within
  `make signoff`, where no signal wire is drawn yet.
  The deck's M1.e, M1.f, Mn.e and Mn.f have the same form. The technology LEF's spacing table carries them, the
  router's checker reports no violation, and no own check stands in for them.
- `relock_tone` requires nonzero lanes only from window 82 on; earlier windows are checked against the model
  alone. Relocks from grid frame 2 on depend on the sample sequencer's four-entry extension table, whose entry is
  written 17 cycles before it is read.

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
