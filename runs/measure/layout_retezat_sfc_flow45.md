# Layout of retezat_sfc (run flow-45, final database after the second ECO)

Database build/retezat_sfc/6_final.odb, mode func, parasitics: SPEF build/signoff/retezat_sfc/parasitics/{pvt}.spef.

| Figure | Value |
|---|---|
| Die (um) | 2394.72 x 4362.12 |
| Core (um) | 2379.36 x 4347.00 |
| Die area (um2) | 10446056 |
| Core area (um2) | 10343078 |
| Macros | 5, 8130549 um2 |
| Cells (no fill or decap) | 34027, 779942 um2 |
| Fill and decap (um2) | 1251441 |
| Utilization, cells over core less macros | 35.3% |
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
| u_band_a | 100.32 | 199.68 | 404.46 | 2971.08 |
| u_band_b | 100.32 | 199.68 | 1395.92 | 1979.62 |
| u_band_c | 100.32 | 199.68 | 2387.38 | 988.16 |
| u_band_d | 100.32 | 199.68 | 3378.84 | -3.30 |
| u_estimator.u_integrator.u_ram.u_ram | 1394.88 | 200.00 | 320.04 | 3962.60 |

## Clocks

Latency is the rising edge's source and network latency at the registers; spread is max less min. The skew
columns are report_clock_skew's worst setup and hold figures, with uncertainty and CRPR.

| Clock | Corner | Min latency (ns) | Max latency (ns) | Spread (ns) | Setup skew (ns) | Hold skew (ns) |
|---|---|---|---|---|---|---|
| clk | slow | 3.093 | 4.278 | 1.185 | 3.092 | 2.302 |
| clk | fast | 1.438 | 1.848 | 0.410 | 1.441 | 0.958 |
| reg_clk | slow | 1.049 | 1.382 | 0.333 | 1.148 | 0.739 |
| reg_clk | fast | 0.457 | 0.569 | 0.112 | 0.600 | 0.282 |

| Partition clock pin | Clock | Corner | Min arrival (ns) | Max arrival (ns) |
|---|---|---|---|---|
| u_band_a/clk | clk | slow | 1.929 | 2.133 |
| u_band_a/clk | clk | fast | 0.844 | 0.932 |
| u_band_b/clk | clk | slow | 2.085 | 2.304 |
| u_band_b/clk | clk | fast | 0.901 | 0.995 |
| u_band_c/clk | clk | slow | 1.970 | 2.177 |
| u_band_c/clk | clk | fast | 0.848 | 0.937 |
| u_band_d/clk | clk | slow | 1.874 | 2.071 |
| u_band_d/clk | clk | fast | 0.814 | 0.900 |

## Scan chains

Scan flops at this level: 6581, of which 6581 are on a chain.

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
| scan_in[16] | scan_out[16] | 2167 | none | 2167 |
| scan_in[17] | scan_out[17] | 2167 | none | 2167 |
| scan_in[18] | scan_out[18] | 2167 | none | 2167 |
| scan_in[19] | scan_out[19] | 80 | none | 80 |
