# Scan shift

The flow replaces every flop by its scan twin before the power grid and
stitches the chains by location after global placement. This check takes the
netlist that OpenROAD writes from a placed or final database and proves that
every chain shifts.

`scan_shift.py` works in three steps:

1. It traces each chain from `scan_out[i]` back to `scan_in[i]` through the
   scan flops' SCD pins, buffers and, at the top, the partition instances and
   band D's west holds and clamps. A chain must start at its own `scan_in`,
   and every scan flop must be on exactly one chain. A scan flop whose output
   reaches an asynchronous reset through logic is a failure, because the shift
   then clears registers.
2. It builds the netlist in Verilator with cell models written by yosys from
   the kit's typical Liberty, `clock_gates.v` for the two clock gate cells
   (which the Liberty gives only as a statetable) and the kit's SRAM models.
3. It holds `scan_en` and `test_mode` at 1, shifts a random sequence into every
   chain for the longest chain's length plus 200 cycles, and finds the delay
   at which each `scan_out` repeats its `scan_in`. That delay must be exactly
   the traced number of flops.

At the top, `top_tb.sv` first resets the design with `test_mode` at 0, writes
`POWER_UP` to `BANDD_CTRL`, raises `pwr_d_good` once `pwr_d_en` is high and
reads `BANDD_STATUS` until band D is on (state 4). It then raises `test_mode`,
then `scan_en`, and shifts with `reg_clk` following `clk`. `pwr_d_en` must stay
high from the rise of `test_mode` to the end of the shift.

## Running it

| Command | Netlists read |
|---|---|
| `make scan-shift-band BAND_ODB=...` | the partition, written from `BAND_ODB` (default `build/sfc_band/4_place.odb`) |
| `make scan-shift-top TOP_ODB=... BAND_ODB=...` | the top with four copies of the partition |
| `make scan-shift-band-cases` | the partition with one link cut (`tests/cases/break_chain.py --pin SCD`) and with one flop's SCE tied low (`--pin SCE`), both of which must fail |

Pass `NUM_CORES=2` to pin the Verilator build and OpenROAD to two threads.
Outputs go to `build/scan_shift/`: the netlists, `*_chains.txt` with every
chain's flops from `scan_in` on, the shift record and the logs. A missing
database, netlist, kit file or tool, a netlist line that cannot be read, or a
simulation that does not finish is a failure.

`reset_bypass.py` writes a copy of a top netlist in which every reset load of
a scan flop found in step 1 is fed through an OR with `test_mode`. It models
the fix for the misses below, so that you can check the rest of the top's
chains while the flow still has them.

## Results

The databases were read from the main worktree: the partition's
`4_place.odb` written at 11:35 (HEAD e8f515b), the top's `4_place.odb`
written at 11:48 (HEAD 88346a2) and again at 12:29 (HEAD 897c87e), all placed
with scan. Chain lengths are the same in both tops except for the top's own
chains, 2,112, 2,113, 2,113 and 81 flops at 11:48 and 2,117, 2,118, 2,118 and
81 at 12:29.

| Netlist | Chains traced | Shift | Result |
|---|---|---|---|
| partition | 8, 796 and 7 x 797 flops, all 6,375 scan flops | every chain out after exactly its length | pass |
| partition, link cut in chain 3 | chain 3 broken at `u_canceller.u_squares.sum[0]`, 797 flops on no chain | chain 3 never repeats its input | fails as expected |
| partition, one SCE tied low | 8 | chain 0 never repeats its input | fails as expected |
| synthesized top (e8f515b) with four placed partitions, chains 0 to 15 only | 2,388 and 7 x 2,391 flops on chains 0 to 7, 796 and 7 x 797 on 8 to 15 | every chain out after exactly its length | pass (that netlist has no chains 16 to 19) |
| placed top, 11:48 and 12:29 | 20, all 31,919 (11:48) and 31,934 (12:29) scan flops, 3 scan flops drive resets | only chain 0 repeats its input, `pwr_d_en` falls when `scan_en` rises | fail (before the flow left reset registers out of the chains) |
| placed top of run flow-28 (commit 4575ab4) with the routed partition of flow-19 | 20: 2,388 and 7 x 2,391 flops on chains 0 to 7, 796 and 7 x 797 on 8 to 15, 3 x 2,119 on 16 to 18, 80 on 19 | every chain out after exactly its length, `pwr_d_en` stays high | pass |
| placed top of 11:48 through `reset_bypass.py` | 20, all 31,919 scan flops, no reset follows a shifting register | every chain out after exactly its length, `pwr_d_en` stays high | pass |

The placed top fails because three registers that drive resets are on chains:

| Scan flop | Chain (12:29) | Drives |
|---|---|---|
| `u_core_reset_sync.rst_out_n` | 18 | the core reset, 3,593 reset pins, the band D sequencer's among them |
| `u_input.partition_rst_n[3]` | 18 | `rst_n` of all four partitions (synthesis merged the four equal registers) |
| `u_reg_port.u_reset_sync.rst_out_n` | 19 | the register port's reset, 40 reset pins |

The top's `scan_exclude` pattern `*_sync.stage*` misses the synchronizers'
second stages, which synthesis names after their output (`rst_out_n`), and no
reset is bypassed in test mode. The shift therefore resets the sequencer,
which drops `pwr_d_en`, and clears the registers of every chain but chain 0.
The bypass model shows that the chains, the holds and clamps on band D's
chains and band D's power-up are otherwise correct. Its shift ran before the
reset check learned to pass a bypassed reset, and the check alone was run on
it afterwards.

The simulation is zero-delay, so it shows the order and length of each chain
but not shift timing, which the sign-off's shift mode covers. The Verilator
build of the top takes about 5 minutes on two cores and its shift 30 to 40 s.
