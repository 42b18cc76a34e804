# Retezat-SFC

Retezat-SFC is the subband feedback canceller of a four-operator band-selective
cellular repeater, in IHP SG13G2 at 140 MHz. Four copies of one hardened band
partition (`sfc_band`) each split an operator band into 16 subbands, cancel the
antenna coupling in every subband with a complex NLMS filter, apply the loop
gain and rebuild the band. The top (`retezat_sfc`) holds the isolation
estimator that caps each carrier's gain at isolation minus a margin, the
register port and the power sequencer of band D, whose supply the board
switches off. The design uses 13 SRAMs of the kit.

![Top placed, band D at the north (run flow-16, commit ae0a149)](runs/retezat_sfc_place.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the notes
for chip integration in `doc/integration.rst`.

## Status

Layout figures come from commit ce61dbd (run flow-18 in `runs/runs.csv`, a
clean worktree built with `make top-place NUM_CORES=8 SETUP_REPAIR=1`). Bench
figures come from sign-off's bench check (`signoff run ... --only
lock,design,bench`) at commit 67dbe41. The canceller changed once after
flow-18 (commit 267985a, wider carry-select blocks); that change has not been
placed in a project run. Slacks are at the slow corner at
placement, with scan flops, clock gates, 5% derates and 0.2 ns uncertainty,
ideal clocks and placement parasitics. The partition's timing views used by
the top are estimates written from its placed database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Latency | at most 84 samples, equal on all bands | 82 samples on every band | bench run workload, 67dbe41 |
| Throughput | one sample a band every 20 cycles | 20.00 cycles | bench run workload, 67dbe41 |
| Bench runs | every run passes | 10 of 11 pass; closed_loop fails (tb/pending) | sign-off bench, 67dbe41 |
| Partition cells | 18,000 placed, TAPS 3 to 5 set from the counts | 48,306 placed at TAPS 3 (2.7 times) | flow-18 |
| Top's own cells | 11,000 placed | 26,541 placed | flow-18 |
| Partition utilization | 54% | 53.5% | flow-18 |
| Partition placed WNS | -0.36 ns or better | -0.008 ns | flow-18 |
| Top placed WNS | -0.36 ns or better | -2.883 ns (paths below) | flow-18 |
| Floorplan and scan targets | as planned | 0 misses | tests/check_floorplan.tcl in CI at 267985a |
| Clock trees, routing, GDS, IR, DRC, LVS | signed off at both levels | not run yet | |

Closed: the specification, interface, review table and integration notes; the
reference model; the full RTL at full size (four partitions, 13 SRAMs); the
self-checking testbench; constraints for every mode; the flow through placement
of both levels on their designed floorplans; CI (`make ci`).

Open:

- The top misses placed setup by 2.88 ns (flow-18, `runs/placement_ce61dbd.rst`):
  band D's clamp enable to the band D scan outputs (-2.88 ns) and band D's
  reset (-2.08 ns), both from the sequencer in the south strip to band D at the
  north edge; the log unit's last stage (-1.95 ns); the top's core reset tree
  (-1.06 ns). The fixes are a relay flop of the sequencer at band D, one more
  log stage and a reset buffer tree by location; none is built yet.
- The partition places 2.7 times the planned 18,000 cells and the top's own
  logic 2.4 times the planned 11,000. The multipliers alone take about 22,000
  cells of the partition in this library, so the plan's figures are not
  reachable without cutting function; the partition's core is therefore 2,064 x
  about 920 um instead of 2,060 x 650, and the top about 3,990 um tall instead
  of 2,950.
- Bench run closed_loop: the applied gain settles near 13.6 dB against 30 dB
  requested, because the adaptation noise reads about 15 dB above the gain
  with the step limited to 2^-8 (the specification's estimate was 27 dB).
  Design and model agree bit for bit; the design needs a smaller step limit or
  an isolation estimate from time-averaged weights.
- sign-off's crossings check on the placed top flags the integrator's register
  read, which uses the register port's held address without qualification by
  the request synchronizer.
- Not built yet: clock trees, routing, GDS, the partition's final views, scan
  shift simulation, four-state netlist simulations, domain audit, IR maps,
  coverage and mutants in CI, RTL freeze. No `signoff run` has been made on a
  routed database, so nothing is signed off.
- The UPF (`upf/retezat_sfc.upf`) has not been read by any tool yet.


## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: runs `.ci/run` (sign-off's lock, design and bench checks at both levels, the partition's flow through placement, the early sign-off runs, the floorplan check) |
| `tb/run.sh` | builds the testbench in Verilator and runs every run |
| `make band-place`, `make top-place` | synthesis, floorplan, power grid and placement of each level, one database a stage under `build/` |
| `make band-abstract` | the partition's LEF and Liberty views (from its placed database) |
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
| `flow/` | ORFS synthesis settings and the project's own floorplan, power grid, scan and placement stages |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `designs/` | design descriptions read by sign-off |
| `upf/` | power intent |
| `tests/` | the floorplan check and its failing case |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface, design review, integration notes |
