# Layout of retezat_sfc (run flow-52, make measure-layout on sign-off's extraction, inside make signoff)

Database build/retezat_sfc/6_final.odb, mode func, parasitics: SPEF build/signoff/retezat_sfc/parasitics/{pvt}.spef.

| Figure | Value |
|---|---|
| Die (um) | 2394.72 x 4377.24 |
| Core (um) | 2379.36 x 4362.12 |
| Die area (um2) | 10482264 |
| Core area (um2) | 10379054 |
| Macros | 5, 8161989 um2 |
| Cells (no fill or decap) | 34683, 781261 um2 |
| Fill and decap (um2) | 1254658 |
| Utilization, cells over core less macros | 35.2% |
| Utilization, cells and macros over core | 86.2% |

## Channels

| Between | And | Direction | Gap (um) | Facing length (um) |
|---|---|---|---|---|
| u_band_a | u_band_b | north-south | 20.00 | 2079.36 |
| u_band_a | u_estimator.u_integrator.u_ram.u_ram | north-south | 20.06 | 784.48 |
| u_band_b | u_band_c | north-south | 20.00 | 2079.36 |
| u_band_c | u_band_d | north-south | 20.00 | 2079.36 |

| Macro | To west core edge (um) | East (um) | South (um) | North (um) |
|---|---|---|---|---|
| u_band_a | 100.32 | 199.68 | 404.46 | 2982.42 |
| u_band_b | 100.32 | 199.68 | 1399.70 | 1987.18 |
| u_band_c | 100.32 | 199.68 | 2394.94 | 991.94 |
| u_band_d | 100.32 | 199.68 | 3390.18 | -3.30 |
| u_estimator.u_integrator.u_ram.u_ram | 1394.88 | 200.00 | 320.04 | 3977.72 |

## Clocks

Latency is the rising edge's source and network latency at the registers; spread is max less min. The skew
columns are report_clock_skew's worst setup and hold figures, with uncertainty and CRPR.

| Clock | Corner | Min latency (ns) | Max latency (ns) | Spread (ns) | Setup skew (ns) | Hold skew (ns) |
|---|---|---|---|---|---|---|
| clk | slow | 2.654 | 3.361 | 0.707 | 3.033 | 2.426 |
| clk | fast | 1.204 | 1.565 | 0.361 | 1.435 | -1.066 |
| reg_clk | slow | 0.969 | 1.174 | 0.205 | 1.028 | 0.633 |
| reg_clk | fast | 0.413 | 0.508 | 0.095 | 0.553 | 0.240 |

| Partition clock pin | Clock | Corner | Min arrival (ns) | Max arrival (ns) |
|---|---|---|---|---|
| u_band_a/clk | clk | slow | 1.015 | 1.122 |
| u_band_a/clk | clk | fast | 0.453 | 0.500 |
| u_band_b/clk | clk | slow | 0.976 | 1.079 |
| u_band_b/clk | clk | fast | 0.432 | 0.477 |
| u_band_c/clk | clk | slow | 1.097 | 1.212 |
| u_band_c/clk | clk | fast | 0.482 | 0.533 |
| u_band_d/clk | clk | slow | 0.986 | 1.089 |
| u_band_d/clk | clk | fast | 0.444 | 0.490 |

## Scan chains

Scan flops at this level: 6614, of which 6614 are on a chain.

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
| scan_in[16] | scan_out[16] | 2178 | none | 2178 |
| scan_in[17] | scan_out[17] | 2178 | none | 2178 |
| scan_in[18] | scan_out[18] | 2178 | none | 2178 |
| scan_in[19] | scan_out[19] | 80 | none | 80 |
