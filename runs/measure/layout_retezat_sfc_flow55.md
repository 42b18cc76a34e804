# run flow-55, commit 94960e6 (layout ab49794): make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--record RUN=flow-55 at ab49794; signoff run at 94960e6 on its build
# written by scripts/record_run.py from the build folder's reports

# Layout of retezat_sfc

Database build/retezat_sfc/6_final.odb, mode func, parasitics: SPEF build/signoff/retezat_sfc/parasitics/{pvt}.spef.

| Figure | Value |
|---|---|
| Die (um) | 2394.72 x 4377.24 |
| Core (um) | 2379.36 x 4362.12 |
| Die area (um2) | 10482264 |
| Core area (um2) | 10379054 |
| Macros | 5, 8161989 um2 |
| Cells (no fill or decap) | 34171, 775489 um2 |
| Fill and decap (um2) | 1252569 |
| Utilization, cells over core less macros | 35.0% |
| Utilization, cells and macros over core | 86.1% |

## Channels

| Between | And | Direction | Gap (um) | Facing length (um) |
|---|---|---|---|---|
| u_band_a | u_band_b | north-south | 20.00 | 2079.36 |
| u_band_a | u_estimator.u_integrator.u_ram.u_ram | north-south | 20.06 | 784.48 |
| u_band_b | u_band_c | north-south | 20.00 | 2079.36 |
| u_band_c | u_band_d | north-south | 20.00 | 2079.36 |

| Macro | To west core edge (um) | East (um) | South (um) | North (um) |
|---|---|---|---|---|
| u_band_a | 100.32 | 199.68 | 400.68 | 2986.20 |
| u_band_b | 100.32 | 199.68 | 1395.92 | 1990.96 |
| u_band_c | 100.32 | 199.68 | 2391.16 | 995.72 |
| u_band_d | 100.32 | 199.68 | 3386.40 | 0.48 |
| u_estimator.u_integrator.u_ram.u_ram | 1394.88 | 200.00 | 316.26 | 3981.50 |

## Clocks

Latency is the rising edge's source and network latency at the registers; spread is max less min. The skew
columns are report_clock_skew's worst setup and hold figures, with uncertainty and CRPR.

| Clock | Corner | Min latency (ns) | Max latency (ns) | Spread (ns) | Setup skew (ns) | Hold skew (ns) |
|---|---|---|---|---|---|---|
| clk | slow | 2.640 | 3.415 | 0.775 | 3.043 | -2.478 |
| clk | fast | 1.197 | 1.593 | 0.396 | 1.436 | -1.126 |
| reg_clk | slow | 0.989 | 1.244 | 0.255 | 1.095 | 0.693 |
| reg_clk | fast | 0.429 | 0.542 | 0.113 | 0.573 | 0.257 |

| Partition clock pin | Clock | Corner | Min arrival (ns) | Max arrival (ns) |
|---|---|---|---|---|
| u_band_a/clk | clk | slow | 0.966 | 1.068 |
| u_band_a/clk | clk | fast | 0.426 | 0.471 |
| u_band_b/clk | clk | slow | 1.070 | 1.182 |
| u_band_b/clk | clk | fast | 0.470 | 0.519 |
| u_band_c/clk | clk | slow | 1.113 | 1.230 |
| u_band_c/clk | clk | fast | 0.483 | 0.534 |
| u_band_d/clk | clk | slow | 0.971 | 1.073 |
| u_band_d/clk | clk | fast | 0.436 | 0.482 |

## Port nets

The worst slews over both corners on pins of a port's net, or of the net that an input port's buffer drives.

| Port | Net | Pin | Slew (ns) |
|---|---|---|---|
| reg_wdata[18] | net3259 | u_reg_port.held_wdata[18]$_DFF_P_/D | 0.217 |
| reg_wdata[18] | net3259 | input3259/X | 0.216 |
| reg_addr[0] | net3240 | u_reg_port.held_addr[0]$_DFF_P_/D | 0.180 |
| reg_addr[0] | net3240 | input3240/X | 0.180 |
| reg_rdata[29] | reg_rdata[29] | output3457/X | 0.168 |

## Scan chains

Scan flops at this level: 6691, of which 6691 are on a chain.

| Scan in | Scan out | Flops at this level | Partition chains crossed | Total flops |
|---|---|---|---|---|
| scan_in[0] | scan_out[0] | 0 | u_band_a/scan_in[0], u_band_b/scan_in[0], u_band_c/scan_in[0] | 2388 |
| scan_in[1] | scan_out[1] | 0 | u_band_a/scan_in[1], u_band_b/scan_in[1], u_band_c/scan_in[1] | 2391 |
| scan_in[2] | scan_out[2] | 0 | u_band_a/scan_in[2], u_band_b/scan_in[2], u_band_c/scan_in[2] | 2391 |
| scan_in[3] | scan_out[3] | 0 | u_band_a/scan_in[3], u_band_b/scan_in[3], u_band_c/scan_in[3] | 2391 |
| scan_in[4] | scan_out[4] | 0 | u_band_a/scan_in[4], u_band_b/scan_in[4], u_band_c/scan_in[4] | 2391 |
| scan_in[5] | scan_out[5] | 0 | u_band_a/scan_in[5], u_band_b/scan_in[5], u_band_c/scan_in[5] | 2391 |
| scan_in[6] | scan_out[6] | 0 | u_band_a/scan_in[6], u_band_b/scan_in[6], u_band_c/scan_in[6] | 2391 |
| scan_in[7] | scan_out[7] | 0 | u_band_a/scan_in[7], u_band_b/scan_in[7], u_band_c/scan_in[7] | 2391 |
| scan_in[8] | scan_out[8] | 0 | u_band_d/scan_in[0] | 796 |
| scan_in[9] | scan_out[9] | 0 | u_band_d/scan_in[1] | 797 |
| scan_in[10] | scan_out[10] | 0 | u_band_d/scan_in[2] | 797 |
| scan_in[11] | scan_out[11] | 0 | u_band_d/scan_in[3] | 797 |
| scan_in[12] | scan_out[12] | 0 | u_band_d/scan_in[4] | 797 |
| scan_in[13] | scan_out[13] | 0 | u_band_d/scan_in[5] | 797 |
| scan_in[14] | scan_out[14] | 0 | u_band_d/scan_in[6] | 797 |
| scan_in[15] | scan_out[15] | 0 | u_band_d/scan_in[7] | 797 |
| scan_in[16] | scan_out[16] | 2203 | none | 2203 |
| scan_in[17] | scan_out[17] | 2204 | none | 2204 |
| scan_in[18] | scan_out[18] | 2204 | none | 2204 |
| scan_in[19] | scan_out[19] | 80 | none | 80 |
