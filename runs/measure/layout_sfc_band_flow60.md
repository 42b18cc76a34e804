# run flow-60, commit de2eb09: make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--record RUN=flow-60
# written by scripts/record_run.py from the build folder's reports

# Layout of sfc_band

Database build/sfc_band/6_final.odb, mode func, parasitics: SPEF build/signoff/sfc_band/parasitics/{pvt}.spef.

| Figure | Value |
|---|---|
| Die (um) | 2079.36 x 975.24 |
| Core (um) | 2064.00 x 960.12 |
| Die area (um2) | 2027875 |
| Core area (um2) | 1981688 |
| Macros | 3, 238936 um2 |
| Cells (no fill or decap) | 51792, 890252 um2 |
| Fill and decap (um2) | 811746 |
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
| clk | slow | 2.000 | 2.670 | 0.670 | 1.544 | 0.934 |
| clk | fast | 0.856 | 1.146 | 0.290 | 0.785 | 0.381 |

## Port nets

The worst slews over both corners on pins of a port's net, or of the net that an input port's buffer drives.

| Port | Net | Pin | Slew (ns) |
|---|---|---|---|
| scan_en | scan_en | control_buffer_1_3_1/A | 0.387 |
| scan_en | scan_en | control_buffer_1_3_0/A | 0.359 |
| scan_en | scan_en | port_diode_43/A | 0.343 |
| clk | clk | wire8666/A | 0.178 |
| est_data[1] | est_data[1] | output5845/X | 0.176 |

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
