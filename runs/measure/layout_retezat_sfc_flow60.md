# run flow-60, commit de2eb09: make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--record RUN=flow-60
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
| Cells (no fill or decap) | 34416, 778105 um2 |
| Fill and decap (um2) | 1249953 |
| Utilization, cells over core less macros | 35.1% |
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
| clk | slow | 2.614 | 3.481 | 0.867 | 3.134 | 2.525 |
| clk | fast | 1.183 | 1.639 | 0.456 | 1.471 | -1.116 |
| reg_clk | slow | 0.986 | 1.251 | 0.265 | 1.110 | 0.708 |
| reg_clk | fast | 0.418 | 0.528 | 0.110 | 0.576 | 0.261 |

| Partition clock pin | Clock | Corner | Min arrival (ns) | Max arrival (ns) |
|---|---|---|---|---|
| u_band_a/clk | clk | slow | 1.029 | 1.138 |
| u_band_a/clk | clk | fast | 0.453 | 0.501 |
| u_band_b/clk | clk | slow | 0.982 | 1.086 |
| u_band_b/clk | clk | fast | 0.429 | 0.474 |
| u_band_c/clk | clk | slow | 1.049 | 1.159 |
| u_band_c/clk | clk | fast | 0.458 | 0.507 |
| u_band_d/clk | clk | slow | 0.913 | 1.009 |
| u_band_d/clk | clk | fast | 0.411 | 0.454 |

## Port nets

The worst slews over both corners on pins of a port's net, or of the net that an input port's buffer drives.

| Port | Net | Pin | Slew (ns) |
|---|---|---|---|
| reg_wdata[19] | net3260 | u_reg_port.held_wdata[19]$_DFF_P_/D | 0.225 |
| reg_wdata[19] | net3260 | input3260/X | 0.218 |
| reg_wdata[28] | net3270 | u_reg_port.held_wdata[28]$_DFF_P_/D | 0.201 |
| reg_wdata[31] | net3274 | u_reg_port.held_wdata[31]$_DFF_P_/D | 0.195 |
| reg_wdata[28] | net3270 | input3270/X | 0.194 |

## Scan chains

Scan flops at this level: 6692, of which 6692 are on a chain.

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
| scan_in[16] | scan_out[16] | 2204 | none | 2204 |
| scan_in[17] | scan_out[17] | 2204 | none | 2204 |
| scan_in[18] | scan_out[18] | 2204 | none | 2204 |
| scan_in[19] | scan_out[19] | 80 | none | 80 |
