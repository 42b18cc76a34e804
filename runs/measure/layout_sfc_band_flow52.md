# Layout of sfc_band (run flow-52, make measure-layout on sign-off's extraction, inside make signoff)

Database build/sfc_band/6_final.odb, mode func, parasitics: SPEF build/signoff/sfc_band/parasitics/{pvt}.spef.

| Figure | Value |
|---|---|
| Die (um) | 2079.36 x 975.24 |
| Core (um) | 2064.00 x 960.12 |
| Die area (um2) | 2027875 |
| Core area (um2) | 1981688 |
| Macros | 3, 238936 um2 |
| Cells (no fill or decap) | 51784, 890462 um2 |
| Fill and decap (um2) | 811536 |
| Utilization, cells over core less macros | 51.1% |
| Utilization, cells and macros over core | 57.0% |

## Channels

| Between | And | Direction | Gap (um) | Facing length (um) |
|---|---|---|---|---|
| u_history.u_ram | u_states.u_ram | east-west | 40.00 | 118.78 |
| u_history.u_ram | u_weights.u_ram | east-west | 40.00 | 118.78 |

| Macro | To west core edge (um) | East (um) | South (um) | North (um) |
|---|---|---|---|---|
| u_history.u_ram | 782.83 | 864.53 | 841.34 | 0.00 |
| u_states.u_ram | 40.00 | 1321.17 | 823.15 | 0.00 |
| u_weights.u_ram | 1239.47 | 40.05 | 841.34 | 0.00 |

## Clocks

Latency is the rising edge's source and network latency at the registers; spread is max less min. The skew
columns are report_clock_skew's worst setup and hold figures, with uncertainty and CRPR.

| Clock | Corner | Min latency (ns) | Max latency (ns) | Spread (ns) | Setup skew (ns) | Hold skew (ns) |
|---|---|---|---|---|---|---|
| clk | slow | 1.993 | 2.738 | 0.745 | 1.598 | 0.990 |
| clk | fast | 0.848 | 1.173 | 0.325 | 0.806 | 0.404 |

## Scan chains

Scan flops at this level: 6375, of which 6375 are on a chain.

| Scan in | Scan out | Flops at this level | Partition chains crossed | Total flops |
|---|---|---|---|---|
| scan_in[0] | scan_out[0] | 796 | none | 796 |
| scan_in[1] | scan_out[1] | 797 | none | 797 |
| scan_in[2] | scan_out[2] | 797 | none | 797 |
| scan_in[3] | scan_out[3] | 797 | none | 797 |
| scan_in[4] | scan_out[4] | 797 | none | 797 |
| scan_in[5] | scan_out[5] | 797 | none | 797 |
| scan_in[6] | scan_out[6] | 797 | none | 797 |
| scan_in[7] | scan_out[7] | 797 | none | 797 |
