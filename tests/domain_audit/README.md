# Band D domain audit

Band D (`u_band_d`) is on the switched supply VDD_D and every other cell of the
top is on VDD. The audit reads a gate-level netlist of `retezat_sfc` and checks
every net that crosses band D's boundary:

- Each output pin of `u_band_d` may load only the data input of a clamp gate
  (`u_clamp_east` or `u_clamp_west`, one `sg13g2_and2` per bit). A buffer, a
  port or any other cell on that net is a failure, because it would be on VDD
  with a floating input while band D is off. Buffers after the clamp are
  allowed.
- Each clamp's enable must come from the sequencer's `clamp_release` register.
- Each input pin of `u_band_d` must be driven by an input hold
  (`u_input.u_hold_west`, `u_hold_east`) enabled by the sequencer's `run`
  register, or by `u_bandd_clock_gate` enabled by `clock_en`, with buffers of
  the top allowed between the gate and the pin.
- Every clamp output and every band D input must read 0 while band D is off.
  The audit evaluates the driving cone in three-valued logic from the kit's
  Liberty functions, with the sequencer's `pwr_d_en`, `clock_en`, `run` and
  `clamp_release` at 0 and every other register, memory and port unknown.

Placement may swap the two inputs of a clamp or hold, so the enable is taken
to be the input that traces back to the sequencer.

## Running it

You run the audit on the synthesized top with

    make top-synth domain-audit BUILD=build NUM_CORES=2

and on a placed or routed database with

    make domain-audit BUILD=build AUDIT_ODB=path/to/retezat_sfc.odb

which first writes the netlist with `write_verilog`. The report, one line for
every crossing with its gate, enable and value while off, is written to
`build/domain_audit/report.txt`. The audit fails when the netlist, a Liberty
file, the instance `u_band_d` or a pin direction is missing, or when a line of
the netlist cannot be read.

`make domain-audit-case` removes clamp `u_clamp_east.g_bit[20]` from the
netlist with `tests/cases/bypass_clamp.py`, joins band D's `est_sub[1]` to the
clamp's loads, and expects the audit to fail with "without a clamp".

## Results

| Netlist | Output pins | Input pins | Result |
|---|---|---|---|
| `1_synth.v` of the top at commit e8f515b | 65, each on its own clamp | 84, 83 on holds and `clk` on the clock gate | pass |
| same, `u_clamp_east.g_bit[20]` bypassed | 64 clamped, `est_sub[1]` reaches `g_column[3].u_column_stage` directly | 84 | fails as expected |
| top's `4_place.odb` written at 11:48 (HEAD 88346a2) | 65, each on its own clamp | 84, `scan_en` through one repair buffer after its hold | pass |
| same, `u_clamp_east.g_bit[20]` bypassed | 64 | 84 | fails as expected |
| top's `4_place.odb` written at 12:29 (HEAD 897c87e) | 65, each on its own clamp | 84, `scan_en` and `test_mode` through one repair buffer, each `scan_in` bit through eight | pass |
| same, `u_clamp_east.g_bit[20]` bypassed | 64 | 84 | fails as expected |

The placed databases were read from the main worktree.

The audit covers only the logic. It does not check the supplies of the cells,
the UPF or the placement of the clamps at band D's edges.
