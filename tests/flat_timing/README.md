# Flat timing across the hierarchy

The top is timed here with the partition's own netlist in place of its timing model. OpenSTA reads the top's
final netlist and the partition's final netlist, links the four copies (`u_band_a` to `u_band_d`) as
hierarchical instances of `sfc_band`, reads the top's SPEF and the partition's SPEF once for each instance
(`read_spef -path u_band_a ...`), and then reads `constraints/retezat_sfc.sdc` with propagated clocks. The
partition's own SDC is not read, so every path inside a partition is timed on the top's clocks, uncertainty and
derates. Each mode (`func`, `bandd_off`, `shift`) and each corner (`slow`, `fast`) runs in a session of its own.

## Running it

After both levels have reached their final stage, run:

    make flat-timing BUILD=build NUM_CORES=2

The results are written to `build/measure/flat_timing/`. The table `flat_timing.txt` holds the setup and hold
WNS and TNS of every mode and corner, with the worst path's start and end points. A second table gives the worst
setup and hold slack of the register-to-register paths inside each partition, which you can compare with the
partition's own sign-off, since the clock latency up to the partition's clock pin is common to both ends of
such a path. Each session's folder
(`MODE/CORNER/`) holds its log, the worst paths (`setup.rpt`, `hold.rpt`), the 50 worst endpoints, the clock
latency and skew, and the parasitic annotation report.

The inputs default to the flow's final files and can be given as make variables:

| Variable | Default |
|---|---|
| `FLAT_TOP_NETLIST` | `BUILD/retezat_sfc/6_final.v` |
| `FLAT_BAND_NETLIST` | `BUILD/sfc_band/6_final.v` |
| `FLAT_TOP_SPEF` | `BUILD/retezat_sfc/6_final.spef` |
| `FLAT_BAND_SPEF` | `BUILD/sfc_band/6_final.spef` |
| `FLAT_MODES` | `func bandd_off shift` |
| `FLAT_CORNERS` | `slow fast` |
| `FLAT_SDC` | empty: `constraints/retezat_sfc.sdc`; may hold `{mode}`, `{corner}` and `{pvt}` |
| `FLAT_SDC_UNITS` | empty: the libraries' units (ns, pF, kohm) |

The flow's final stage writes one nominal SPEF for both corners. To use an extraction for each corner, put
`{corner}` (replaced by `slow` or `fast`) or `{pvt}` (replaced by `slow_1p08V_125C` or `fast_1p32V_m40C`) into
the path. Sign-off names its extractions in the second way, for example
`build/signoff/sfc_band/parasitics/{pvt}.spef`.

A database that has no netlist yet can be written out with `write_netlist.tcl`:

    DB=build/sfc_band/6_final.odb NETLIST=build/measure/sfc_band.v \
      openroad -exit -no_init -threads 2 tests/flat_timing/write_netlist.tcl

With `SPEF=file` it also writes a placement estimate of the wires, which is useful only to try the run before
routing. Antenna diodes are kept in this netlist, fill and decap cells are left out.

## What stops a run

The run fails, with a message that names the cause, when:

- a netlist or SPEF is missing or empty, or a mode or corner is unknown,
- the link leaves a black box, or an instance is not an `sfc_band` with cells in it,
- the SPEF reader names an object that is not in the netlist, other than an antenna diode that the final
  netlist leaves out (the diode's pin capacitance is then missing),
- a driver with a load has no parasitics or only part of them (`report_parasitic_annotation`); drivers with no
  load are counted and left out,
- the SDC names an object that does not exist or prints a warning,
- a session ends without its figures.

`make flat-timing-case` runs the `func` mode at `slow` twice, each time with a bad partition SPEF that
`tests/cases/flat_timing_band_cases.py` writes into the build folder, and passes only when each run stops with the
expected message:

| Case | Fault | Expected stop |
|---|---|---|
| `flat_timing_band_prefixed.spef` | nets named from the top (`u_band_a/clk`), as in a SPEF of the flat design, so under `-path u_band_a` they are not found | `net u_band_a/clk not found` |
| `flat_timing_band_partial.spef` | only the nets of three ports | `loaded drivers without full parasitics` |
| sign-off's `effective.sdc` read without `FLAT_SDC_UNITS` (with `FLAT_SDC` set only) | port loads of 10 pF | `the SDC's units are not those read` |

## Notes

The port budgets count from the mean clock arrival, which `at_mean_arrival` takes over the registers of the
session. In the flat run these include the partitions' registers, and, since `sta` has no database to tell
macros apart, the memories' clock pins too. The top's own sign-off sees the partitions by their Liberty views
and leaves macros out, so port slacks differ between the two. On the final top of flow-45 after its first ECO
(commit b6cf89c) the flat run's reference register for `clk` was
`u_band_d/u_canceller.u_estimate.sum_im[14]$_DFF_P_` at 3.91 ns at the slow corner, and the top's sign-off took
`u_estimator.u_sums.res_log[132]$_DFF_PN0_` at 3.44 ns. The hold path from `u_output.g_lane[3].port_re[15]` into
the output `out_d_re[15]` arrives at 3.58 ns in both, so it read -0.372 ns here and +0.095 ns at sign-off
(`hold.rpt` of each run). Output hold slacks of the flat run are therefore 0.47 ns lower than sign-off's by the
choice of reference alone.

`make signoff` therefore reads, in each mode and corner, the constraints that the top's sign-off wrote
(`build/signoff/retezat_sfc/timing/MODE/PVT/effective.sdc`, with `FLAT_SDC_UNITS='ns fF kohm'`, the units that
sign-off writes in). These hold the same clocks, exceptions, case analysis and budgets as the committed SDC, with
the reference register resolved as in the top's sign-off, so the port slacks count from the same register in both
runs and the flat run differs from sign-off only by the partitions' netlists and extraction in place of their
timing views. On flow-53 (commit 993ebcc), the committed SDC gave -0.024 ns of hold at `out_d_im[10]` in `func` at
the slow corner, referred to a register inside band D; sign-off's constraints refer it to
`u_input.slot_im[45]$_DFF_P_` and give +0.074 ns of hold over the whole design
(`runs/flat_timing_flow53_signoff_sdc.txt`).

After reading the constraints the run takes the heaviest load on an output port and stops unless it lies above
zero and at most 0.1 pF: sign-off's load is 10 fF, and an SDC read in the wrong units makes it 10 pF.
`make flat-timing-case` with `FLAT_SDC` set reads that SDC without its units, and must stop so.
