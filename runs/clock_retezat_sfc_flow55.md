# run flow-55, commit 94960e6 (layout ab49794): make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--record RUN=flow-55 at ab49794; signoff run at 94960e6 on its build
# written by scripts/record_run.py from the build folder's reports

# Clock trees of retezat_sfc

Database build/retezat_sfc/6_final.odb, mode func. Parasitics: SPEF build/signoff/retezat_sfc/parasitics/{pvt}.spef at each corner (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C). Power: sign-off's activity file build/signoff/retezat_sfc/activity/activity.tcl.
Hold buffers are told apart by the tree stage's database build/retezat_sfc/5_cts.odb.
The report took 44 s.

## Register latency

Arrival of the rising clock edge at the register clock pins, derates included. Spread is the latest late arrival less the earliest early one, as in the layout figures; late spread and the percentiles use late arrivals only.
The memories' clock pins count among the registers, as all_registers returns them.

| Clock | Corner | Registers | Min early (ns) | Max late (ns) | Spread (ns) | Min late (ns) | Late spread (ns) | 1% | 5% | 50% | 95% | 99% | 1% to 99% (ns) |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| clk | slow | 6638 | 2.640 | 3.415 | 0.774 | 2.918 | 0.496 | 2.940 | 3.087 | 3.261 | 3.346 | 3.385 | 0.445 |
| clk | fast | 6638 | 1.197 | 1.593 | 0.396 | 1.323 | 0.270 | 1.336 | 1.394 | 1.458 | 1.514 | 1.553 | 0.217 |
| reg_clk | slow | 85 | 0.990 | 1.244 | 0.254 | 1.094 | 0.150 | 1.094 | 1.094 | 1.128 | 1.244 | 1.244 | 0.150 |
| reg_clk | fast | 85 | 0.429 | 0.542 | 0.113 | 0.474 | 0.068 | 0.474 | 0.474 | 0.482 | 0.541 | 0.542 | 0.068 |

Late arrivals in bins of 0.05 ns (lower edge, registers):

- clk at slow: 2.90 86, 2.95 81, 3.00 37, 3.05 157, 3.10 921, 3.15 693, 3.20 1024, 3.25 1849, 3.30 1521, 3.35 251, 3.40 18
- clk at fast: 1.30 152, 1.35 249, 1.40 2146, 1.45 3571, 1.50 433, 1.55 87
- reg_clk at slow: 1.05 16, 1.10 41, 1.15 16, 1.20 12
- reg_clk at fast: 0.45 57, 0.50 28

## Latency by branch

Tree cells are counted from the clock port to the register, the gate included; latency buffers are the tree builder's delaybuf_ cells and the top's clkpad_ cells on the way. Latencies are late arrivals.

| Clock | Gated | Tree cells | Latency buffers | Registers | Slow min | Slow mean | Slow max | Fast min | Fast mean | Fast max |
|---|---|---|---|---|---|---|---|---|---|---|
| clk | yes | 15 | 2 | 64 | 2.927 | 2.936 | 2.941 | 1.333 | 1.336 | 1.342 |
| clk | yes | 15 | 3 | 64 | 2.954 | 2.957 | 2.963 | 1.339 | 1.342 | 1.345 |
| clk | no | 16 | 4 | 160 | 3.105 | 3.114 | 3.120 | 1.403 | 1.414 | 1.420 |
| clk | no | 16 | 5 | 170 | 2.918 | 3.105 | 3.149 | 1.323 | 1.400 | 1.426 |
| clk | yes | 16 | 5 | 112 | 3.247 | 3.280 | 3.303 | 1.426 | 1.437 | 1.448 |
| clk | no | 16 | 6 | 108 | 3.215 | 3.227 | 3.239 | 1.404 | 1.411 | 1.419 |
| clk | no | 17 | 6 | 114 | 2.988 | 3.204 | 3.279 | 1.350 | 1.416 | 1.443 |
| clk | no | 17 | 8 | 11 | 3.004 | 3.232 | 3.285 | 1.350 | 1.411 | 1.428 |
| clk | no | 17 | 7 | 59 | 3.006 | 3.254 | 3.298 | 1.357 | 1.432 | 1.447 |
| clk | yes | 17 | 1 | 230 | 3.142 | 3.220 | 3.299 | 1.441 | 1.499 | 1.558 |
| clk | yes | 17 | 2 | 768 | 3.099 | 3.237 | 3.316 | 1.413 | 1.457 | 1.512 |
| clk | yes | 17 | 0 | 7 | 3.228 | 3.228 | 3.229 | 1.525 | 1.525 | 1.526 |
| clk | no | 18 | 5 | 137 | 3.304 | 3.323 | 3.344 | 1.460 | 1.468 | 1.478 |
| clk | yes | 18 | 3 | 506 | 3.142 | 3.254 | 3.340 | 1.429 | 1.492 | 1.536 |
| clk | yes | 18 | 2 | 180 | 3.251 | 3.323 | 3.415 | 1.487 | 1.548 | 1.593 |
| clk | yes | 18 | 4 | 58 | 3.103 | 3.157 | 3.189 | 1.394 | 1.444 | 1.471 |
| clk | no | 18 | 9 | 5 | 3.331 | 3.332 | 3.332 | 1.451 | 1.451 | 1.451 |
| clk | yes | 19 | 1 | 162 | 3.286 | 3.311 | 3.349 | 1.457 | 1.481 | 1.500 |
| clk | yes | 19 | 5 | 641 | 3.056 | 3.167 | 3.403 | 1.376 | 1.426 | 1.517 |
| clk | yes | 19 | 4 | 98 | 3.116 | 3.129 | 3.138 | 1.402 | 1.415 | 1.421 |
| clk | yes | 19 | 6 | 121 | 3.063 | 3.104 | 3.165 | 1.382 | 1.411 | 1.433 |
| clk | no | 19 | 7 | 81 | 3.161 | 3.250 | 3.371 | 1.409 | 1.449 | 1.485 |
| clk | yes | 19 | 7 | 64 | 3.048 | 3.061 | 3.079 | 1.371 | 1.376 | 1.385 |
| clk | yes | 20 | 6 | 80 | 3.126 | 3.156 | 3.300 | 1.411 | 1.423 | 1.483 |
| clk | yes | 20 | 7 | 104 | 3.112 | 3.221 | 3.304 | 1.400 | 1.434 | 1.473 |
| clk | yes | 20 | 5 | 570 | 3.253 | 3.301 | 3.363 | 1.440 | 1.466 | 1.501 |
| clk | yes | 20 | 4 | 400 | 3.162 | 3.196 | 3.225 | 1.416 | 1.449 | 1.472 |
| clk | no | 21 | 10 | 26 | 3.220 | 3.225 | 3.228 | 1.431 | 1.434 | 1.438 |
| clk | yes | 21 | 8 | 20 | 3.272 | 3.281 | 3.289 | 1.442 | 1.450 | 1.456 |
| clk | yes | 21 | 5 | 228 | 3.239 | 3.269 | 3.348 | 1.441 | 1.453 | 1.496 |
| clk | yes | 21 | 6 | 613 | 3.182 | 3.293 | 3.412 | 1.414 | 1.458 | 1.501 |
| clk | no | 22 | 9 | 621 | 3.308 | 3.336 | 3.386 | 1.459 | 1.478 | 1.505 |
| clk | no | 22 | 12 | 10 | 3.146 | 3.198 | 3.223 | 1.409 | 1.427 | 1.435 |
| clk | yes | 22 | 7 | 46 | 3.294 | 3.321 | 3.379 | 1.456 | 1.469 | 1.491 |
| reg_clk | yes | 7 | 1 | 30 | 1.123 | 1.136 | 1.163 | 0.475 | 0.485 | 0.505 |
| reg_clk | yes | 7 | 0 | 11 | 1.192 | 1.194 | 1.196 | 0.540 | 0.541 | 0.542 |
| reg_clk | yes | 8 | 2 | 32 | 1.094 | 1.099 | 1.104 | 0.474 | 0.479 | 0.482 |
| reg_clk | no | 10 | 6 | 12 | 1.243 | 1.244 | 1.244 | 0.526 | 0.526 | 0.527 |

Each clock gate's registers, earliest mean first. Cells above the gate count from the port; cells below, from the gate to the register.

| Clock | Gate | Registers | Gate at (um) | Cells above | Cells below | GCLK slow (ns) | GCLK fast (ns) | Slow min | Slow mean | Slow max | Fast min | Fast mean | Fast max |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| reg_clk | u_reg_port.u_rdata_gate.u_cell | 32 | 1200, 60 | 5 | 2 | 0.787 | 0.344 | 1.094 | 1.099 | 1.104 | 0.474 | 0.479 | 0.482 |
| reg_clk | u_reg_port.u_hold_gate.u_cell | 41 | 1203, 72 | 3 | 3 | 0.585 | 0.257 | 1.123 | 1.152 | 1.196 | 0.475 | 0.500 | 0.542 |
| reg_clk | none | 12 |  | 10 | 0 | - | - | 1.243 | 1.244 | 1.244 | 0.526 | 0.526 | 0.527 |
| clk | u_output.g_lane\[2\].u_port_gate.u_cell | 32 | 2352, 2680 | 12 | 2 | 2.614 | 1.195 | 2.927 | 2.933 | 2.939 | 1.333 | 1.336 | 1.342 |
| clk | u_output.g_lane\[2\].u_sample_gate.u_cell | 32 | 2187, 2635 | 12 | 2 | 2.621 | 1.197 | 2.938 | 2.940 | 2.941 | 1.333 | 1.335 | 1.336 |
| clk | u_output.g_lane\[3\].u_port_gate.u_cell | 32 | 2358, 3391 | 12 | 2 | 2.644 | 1.204 | 2.954 | 2.955 | 2.957 | 1.339 | 1.342 | 1.345 |
| clk | u_output.g_lane\[3\].u_sample_gate.u_cell | 32 | 2192, 3750 | 12 | 2 | 2.634 | 1.201 | 2.954 | 2.958 | 2.963 | 1.339 | 1.342 | 1.345 |
| clk | u_output.g_lane\[1\].u_port_gate.u_cell | 32 | 2357, 2109 | 16 | 2 | 2.748 | 1.240 | 3.048 | 3.050 | 3.051 | 1.371 | 1.372 | 1.373 |
| clk | u_estimator.u_integrator.g_band\[1\].g_beat\[3\].u_gate.u_cell | 16 | 2282, 246 | 16 | 2 | 2.716 | 1.234 | 3.056 | 3.061 | 3.067 | 1.376 | 1.379 | 1.383 |
| clk | u_estimator.u_integrator.u_sub_gate.u_cell | 16 | 2267, 299 | 16 | 2 | 2.770 | 1.260 | 3.062 | 3.068 | 3.074 | 1.386 | 1.388 | 1.392 |
| clk | u_estimator.u_sums.u_close_gate.u_cell | 20 | 2188, 748 | 16 | 2 | 2.719 | 1.234 | 3.063 | 3.068 | 3.074 | 1.382 | 1.384 | 1.386 |
| clk | u_output.g_lane\[1\].u_sample_gate.u_cell | 32 | 2187, 2026 | 16 | 2 | 2.750 | 1.240 | 3.064 | 3.072 | 3.079 | 1.373 | 1.380 | 1.385 |
| clk | u_estimator.u_integrator.g_band\[2\].g_beat\[1\].u_gate.u_cell | 16 | 2288, 242 | 16 | 2 | 2.729 | 1.238 | 3.068 | 3.077 | 3.087 | 1.381 | 1.386 | 1.391 |
| clk | u_estimator.u_integrator.u_u3_gate.u_cell | 58 | 2224, 873 | 16 | 2 | 2.717 | 1.232 | 3.072 | 3.101 | 3.113 | 1.385 | 1.416 | 1.429 |
| clk | u_estimator.u_integrator.g_band\[3\].g_beat\[2\].u_gate.u_cell | 16 | 2289, 280 | 16 | 2 | 2.781 | 1.257 | 3.099 | 3.102 | 3.105 | 1.392 | 1.395 | 1.397 |
| clk | u_estimator.u_integrator.u_out_gate.u_cell | 32 | 2201, 106 | 16 | 2 | 2.712 | 1.232 | 3.091 | 3.102 | 3.111 | 1.401 | 1.411 | 1.421 |
| clk | u_estimator.u_integrator.u_word_gate.u_cell | 32 | 2216, 582 | 16 | 2 | 2.765 | 1.258 | 3.099 | 3.103 | 3.106 | 1.396 | 1.403 | 1.407 |
| clk | u_estimator.u_integrator.g_band\[3\].g_beat\[0\].u_gate.u_cell | 16 | 2275, 310 | 16 | 2 | 2.766 | 1.259 | 3.104 | 3.107 | 3.113 | 1.402 | 1.404 | 1.409 |
| clk | u_estimator.u_integrator.g_band\[1\].g_beat\[0\].u_gate.u_cell | 16 | 2270, 321 | 16 | 2 | 2.771 | 1.260 | 3.101 | 3.109 | 3.116 | 1.397 | 1.403 | 1.409 |
| clk | u_estimator.u_integrator.g_band\[0\].g_beat\[0\].u_gate.u_cell | 16 | 2270, 325 | 16 | 2 | 2.772 | 1.261 | 3.109 | 3.111 | 3.114 | 1.403 | 1.404 | 1.408 |
| clk | u_estimator.u_integrator.g_band\[1\].g_beat\[2\].u_gate.u_cell | 16 | 2282, 265 | 16 | 2 | 2.790 | 1.260 | 3.109 | 3.112 | 3.115 | 1.395 | 1.397 | 1.400 |
| clk | u_estimator.u_integrator.g_select\[0\].u_select_gate.u_cell | 8 | 2217, 627 | 17 | 2 | 2.843 | 1.285 | 3.112 | 3.112 | 3.113 | 1.400 | 1.401 | 1.401 |
| clk | u_output.g_lane\[0\].u_port_gate.u_cell | 32 | 2361, 1705 | 15 | 3 | 2.571 | 1.170 | 3.105 | 3.112 | 3.119 | 1.407 | 1.411 | 1.415 |
| clk | u_estimator.u_integrator.g_band\[3\].g_beat\[3\].u_gate.u_cell | 16 | 2282, 268 | 16 | 2 | 2.789 | 1.260 | 3.110 | 3.115 | 3.122 | 1.397 | 1.399 | 1.402 |
| clk | u_estimator.u_integrator.g_select\[1\].u_select_gate.u_cell | 8 | 2268, 605 | 17 | 2 | 2.827 | 1.281 | 3.115 | 3.116 | 3.116 | 1.403 | 1.404 | 1.404 |
| clk | u_estimator.u_integrator.g_band\[0\].g_beat\[2\].u_gate.u_cell | 16 | 2272, 276 | 16 | 2 | 2.790 | 1.260 | 3.115 | 3.118 | 3.121 | 1.397 | 1.399 | 1.402 |
| clk | u_estimator.u_integrator.g_band\[2\].g_beat\[0\].u_gate.u_cell | 16 | 2271, 306 | 16 | 2 | 2.778 | 1.262 | 3.125 | 3.126 | 3.127 | 1.408 | 1.410 | 1.411 |
| clk | u_estimator.u_integrator.g_band\[1\].g_beat\[1\].u_gate.u_cell | 16 | 2282, 238 | 17 | 2 | 2.790 | 1.269 | 3.126 | 3.128 | 3.134 | 1.411 | 1.413 | 1.417 |
| clk | u_estimator.u_integrator.g_band\[0\].g_beat\[1\].u_gate.u_cell | 16 | 2269, 287 | 16 | 2 | 2.789 | 1.259 | 3.125 | 3.129 | 3.133 | 1.400 | 1.403 | 1.407 |
| clk | u_estimator.u_integrator.g_band\[0\].g_beat\[3\].u_gate.u_cell | 16 | 2271, 295 | 16 | 2 | 2.786 | 1.259 | 3.125 | 3.129 | 3.131 | 1.403 | 1.405 | 1.407 |
| clk | u_estimator.u_integrator.u_u2_gate.u_cell | 90 | 2260, 495 | 15 | 3 | 2.645 | 1.205 | 3.121 | 3.130 | 3.138 | 1.402 | 1.415 | 1.421 |
| clk | u_estimator.u_integrator.g_select\[3\].u_select_gate.u_cell | 8 | 2282, 525 | 17 | 2 | 2.862 | 1.298 | 3.135 | 3.135 | 3.135 | 1.414 | 1.414 | 1.415 |
| clk | u_estimator.u_integrator.g_band\[2\].g_beat\[2\].u_gate.u_cell | 16 | 2288, 253 | 17 | 2 | 2.816 | 1.278 | 3.141 | 3.143 | 3.144 | 1.415 | 1.417 | 1.418 |
| clk | u_estimator.u_integrator.g_band\[2\].g_beat\[3\].u_gate.u_cell | 16 | 2280, 253 | 17 | 2 | 2.800 | 1.270 | 3.140 | 3.143 | 3.148 | 1.413 | 1.416 | 1.421 |
| clk | u_estimator.u_integrator.g_band\[3\].g_beat\[1\].u_gate.u_cell | 16 | 2270, 284 | 16 | 2 | 2.804 | 1.263 | 3.145 | 3.147 | 3.151 | 1.406 | 1.409 | 1.410 |
| clk | u_estimator.u_integrator.g_select\[4\].u_select_gate.u_cell | 8 | 2263, 544 | 17 | 2 | 2.865 | 1.300 | 3.146 | 3.147 | 3.148 | 1.419 | 1.420 | 1.421 |
| clk | u_estimator.u_integrator.u_late_gate.u_cell | 32 | 2263, 382 | 15 | 3 | 2.646 | 1.207 | 3.116 | 3.149 | 3.181 | 1.414 | 1.424 | 1.439 |
| clk | u_estimator.u_integrator.g_select\[2\].u_select_gate.u_cell | 8 | 2262, 582 | 17 | 2 | 2.867 | 1.301 | 3.149 | 3.150 | 3.151 | 1.421 | 1.422 | 1.422 |
| clk | u_estimator.u_sums.u_previous_gate.u_cell | 46 | 2218, 892 | 14 | 3/4 | 2.484 | 1.136 | 3.151 | 3.169 | 3.189 | 1.425 | 1.455 | 1.471 |
| clk | u_estimator.u_sums.g_accumulator\[16\].u_gate.u_cell | 46 | 2194, 1126 | 11 | 5/6/7 | 2.154 | 1.000 | 3.108 | 3.175 | 3.241 | 1.419 | 1.446 | 1.461 |
| clk | u_estimator.u_sums.g_accumulator\[18\].u_gate.u_cell | 46 | 2187, 1160 | 12 | 4/5/6 | 2.264 | 1.051 | 3.103 | 3.179 | 3.285 | 1.405 | 1.461 | 1.529 |
| clk | u_output.g_lane\[0\].u_sample_gate.u_cell | 32 | 2187, 877 | 16 | 3 | 2.713 | 1.232 | 3.170 | 3.180 | 3.193 | 1.422 | 1.428 | 1.434 |
| clk | u_reg_file.g_carrier\[3\].u_req_gain.u_clock_gate.u_cell | 12 | 1093, 276 | 18 | 2 | 2.861 | 1.278 | 3.182 | 3.186 | 3.189 | 1.414 | 1.418 | 1.420 |
| clk | u_reg_file.g_carrier\[9\].u_req_gain.u_clock_gate.u_cell | 12 | 1092, 197 | 18 | 2 | 2.858 | 1.278 | 3.186 | 3.187 | 3.188 | 1.416 | 1.417 | 1.419 |
| clk | u_estimator.u_sums.u_sum_gate.u_cell | 51 | 2200, 113 | 11 | 5/6 | 2.131 | 0.992 | 3.142 | 3.189 | 3.229 | 1.429 | 1.481 | 1.526 |
| clk | u_estimator.u_sums.g_accumulator\[30\].u_gate.u_cell | 46 | 2188, 1062 | 11 | 5/7 | 2.167 | 1.005 | 3.099 | 3.190 | 3.268 | 1.413 | 1.461 | 1.506 |
| clk | u_reg_file.g_carrier\[2\].u_req_gain.u_clock_gate.u_cell | 12 | 1092, 287 | 18 | 2 | 2.867 | 1.280 | 3.192 | 3.193 | 3.193 | 1.417 | 1.418 | 1.420 |
| clk | u_estimator.u_sums.g_accumulator\[22\].u_gate.u_cell | 46 | 2213, 1096 | 12 | 4/5/6 | 2.264 | 1.049 | 3.142 | 3.194 | 3.301 | 1.426 | 1.470 | 1.542 |
| clk | u_estimator.u_sums.u_snapshot_gate.u_cell | 400 | 932, 253 | 16 | 3 | 2.603 | 1.171 | 3.162 | 3.196 | 3.225 | 1.416 | 1.449 | 1.472 |
| clk | u_estimator.u_sums.g_accumulator\[7\].u_gate.u_cell | 46 | 2189, 1077 | 11 | 5/6/7 | 2.164 | 1.004 | 3.154 | 3.198 | 3.263 | 1.410 | 1.463 | 1.507 |
| clk | u_estimator.u_sums.g_accumulator\[31\].u_gate.u_cell | 46 | 2208, 1062 | 11 | 5/7 | 2.176 | 1.010 | 3.140 | 3.201 | 3.270 | 1.442 | 1.474 | 1.526 |
| clk | u_reg_file.g_carrier\[4\].u_req_gain.u_clock_gate.u_cell | 12 | 1093, 295 | 18 | 2 | 2.868 | 1.280 | 3.200 | 3.204 | 3.208 | 1.421 | 1.425 | 1.429 |
| clk | u_estimator.u_sums.g_accumulator\[26\].u_gate.u_cell | 46 | 2189, 1115 | 11 | 5/6/7 | 2.152 | 1.002 | 3.122 | 3.210 | 3.318 | 1.405 | 1.461 | 1.529 |
| clk | u_reg_file.g_carrier\[14\].u_req_gain.u_clock_gate.u_cell | 12 | 1084, 200 | 14 | 2 | 2.885 | 1.296 | 3.208 | 3.213 | 3.218 | 1.431 | 1.436 | 1.441 |
| clk | u_estimator.u_sums.g_accumulator\[25\].u_gate.u_cell | 46 | 2194, 1123 | 11 | 5/6/7 | 2.154 | 1.001 | 3.119 | 3.215 | 3.344 | 1.409 | 1.476 | 1.554 |
| clk | u_estimator.u_sums.g_accumulator\[23\].u_gate.u_cell | 46 | 2189, 1085 | 11 | 5/6/7 | 2.155 | 1.002 | 3.135 | 3.217 | 3.336 | 1.417 | 1.448 | 1.488 |
| clk | u_estimator.u_sums.g_accumulator\[4\].u_gate.u_cell | 46 | 2191, 1142 | 12 | 4/5 | 2.270 | 1.052 | 3.125 | 3.221 | 3.300 | 1.394 | 1.473 | 1.530 |
| clk | u_estimator.u_sums.g_accumulator\[12\].u_gate.u_cell | 46 | 2191, 1040 | 11 | 5/6/7 | 2.162 | 1.004 | 3.163 | 3.222 | 3.246 | 1.428 | 1.479 | 1.513 |
| clk | u_estimator.u_sums.g_accumulator\[20\].u_gate.u_cell | 46 | 2204, 1164 | 11 | 5/7 | 2.179 | 1.010 | 3.166 | 3.223 | 3.269 | 1.447 | 1.471 | 1.520 |
| clk | u_estimator.u_sums.g_accumulator\[29\].u_gate.u_cell | 46 | 2218, 1077 | 11 | 5/6/7 | 2.154 | 1.001 | 3.161 | 3.223 | 3.340 | 1.428 | 1.478 | 1.530 |
| clk | u_reg_file.g_carrier\[0\].u_req_gain.u_clock_gate.u_cell | 12 | 1077, 212 | 18 | 2 | 2.881 | 1.284 | 3.224 | 3.226 | 3.228 | 1.429 | 1.431 | 1.433 |
| clk | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 46 | 2189, 1070 | 11 | 5/6/7 | 2.150 | 1.000 | 3.147 | 3.231 | 3.322 | 1.419 | 1.487 | 1.554 |
| clk | u_estimator.u_sums.g_accumulator\[24\].u_gate.u_cell | 46 | 2198, 1130 | 11 | 5/6/7 | 2.165 | 1.006 | 3.169 | 3.231 | 3.281 | 1.439 | 1.469 | 1.506 |
| clk | u_estimator.u_sums.g_accumulator\[27\].u_gate.u_cell | 46 | 2187, 1100 | 11 | 5/6/7 | 2.154 | 1.002 | 3.186 | 3.234 | 3.314 | 1.437 | 1.476 | 1.537 |
| clk | u_estimator.u_sums.g_accumulator\[3\].u_gate.u_cell | 46 | 2189, 1024 | 11 | 5/6/7 | 2.148 | 1.000 | 3.147 | 3.236 | 3.325 | 1.431 | 1.493 | 1.553 |
| clk | u_reg_file.u_step.u_clock_gate.u_cell | 8 | 1289, 276 | 18 | 2 | 2.967 | 1.321 | 3.238 | 3.238 | 3.239 | 1.437 | 1.438 | 1.438 |
| clk | u_estimator.u_sums.g_accumulator\[1\].u_gate.u_cell | 46 | 2188, 1149 | 11 | 5/6/7 | 2.152 | 1.003 | 3.142 | 3.240 | 3.339 | 1.423 | 1.493 | 1.563 |
| clk | u_estimator.u_limiter.g_carrier\[7\].u_isolation_gate.u_cell | 13 | 1220, 151 | 18 | 2 | 2.924 | 1.301 | 3.238 | 3.245 | 3.254 | 1.434 | 1.438 | 1.444 |
| clk | u_estimator.u_sums.g_accumulator\[21\].u_gate.u_cell | 46 | 2218, 1104 | 12 | 5/6 | 2.253 | 1.045 | 3.138 | 3.248 | 3.321 | 1.407 | 1.489 | 1.550 |
| clk | u_estimator.u_sums.g_accumulator\[9\].u_gate.u_cell | 46 | 2215, 1115 | 12 | 5/6 | 2.260 | 1.047 | 3.187 | 3.248 | 3.307 | 1.426 | 1.484 | 1.537 |
| clk | u_estimator.u_sums.g_running\[8\].u_out_gate.u_cell | 13 | 808, 242 | 14 | 2 | 2.953 | 1.321 | 3.246 | 3.248 | 3.251 | 1.447 | 1.449 | 1.450 |
| clk | u_input.g_lane\[3\].u_window_gate.u_cell | 28 | 82, 3326 | 13 | 2 | 2.929 | 1.288 | 3.247 | 3.248 | 3.250 | 1.426 | 1.429 | 1.431 |
| clk | u_estimator.u_sums.g_accumulator\[8\].u_gate.u_cell | 46 | 2228, 1138 | 11 | 5/6/7 | 2.154 | 1.002 | 3.173 | 3.250 | 3.346 | 1.428 | 1.495 | 1.563 |
| clk | u_estimator.u_sums.g_accumulator\[11\].u_gate.u_cell | 46 | 2189, 1096 | 11 | 5/6/7 | 2.150 | 1.000 | 3.196 | 3.251 | 3.329 | 1.445 | 1.495 | 1.556 |
| clk | u_reg_file.g_carrier\[15\].u_req_gain.u_clock_gate.u_cell | 12 | 1103, 238 | 14 | 2 | 2.923 | 1.310 | 3.250 | 3.251 | 3.253 | 1.450 | 1.451 | 1.452 |
| clk | u_reg_file.u_valid_frames.u_clock_gate.u_cell | 8 | 1281, 261 | 18 | 2 | 2.973 | 1.324 | 3.250 | 3.251 | 3.252 | 1.441 | 1.442 | 1.443 |
| clk | u_estimator.u_sums.g_accumulator\[10\].u_gate.u_cell | 46 | 2198, 1111 | 12 | 5/6 | 2.262 | 1.048 | 3.170 | 3.252 | 3.307 | 1.420 | 1.488 | 1.540 |
| clk | u_estimator.u_sums.g_running\[11\].u_res_gate.u_cell | 12 | 762, 238 | 14 | 2 | 2.957 | 1.324 | 3.249 | 3.252 | 3.255 | 1.450 | 1.451 | 1.452 |
| clk | u_estimator.u_sums.g_accumulator\[0\].u_gate.u_cell | 46 | 2187, 1134 | 11 | 5/6/7 | 2.156 | 1.001 | 3.177 | 3.253 | 3.403 | 1.438 | 1.492 | 1.516 |
| clk | u_estimator.u_sums.g_accumulator\[17\].u_gate.u_cell | 46 | 2196, 1134 | 11 | 5/6/7 | 2.169 | 1.006 | 3.182 | 3.253 | 3.303 | 1.428 | 1.492 | 1.530 |
| clk | u_reg_file.g_band\[2\].u_band_cfg.u_clock_gate.u_cell | 10 | 1562, 193 | 17 | 2 | 2.950 | 1.311 | 3.253 | 3.254 | 3.255 | 1.440 | 1.442 | 1.443 |
| clk | u_estimator.u_sums.g_accumulator\[13\].u_gate.u_cell | 46 | 2205, 1055 | 12 | 4/5/6 | 2.270 | 1.052 | 3.176 | 3.255 | 3.346 | 1.438 | 1.498 | 1.561 |
| clk | u_estimator.u_sums.g_running\[0\].u_out_gate.u_cell | 13 | 796, 238 | 14 | 2 | 2.958 | 1.323 | 3.252 | 3.255 | 3.258 | 1.450 | 1.450 | 1.452 |
| clk | u_reg_file.g_carrier\[12\].u_req_gain.u_clock_gate.u_cell | 12 | 1102, 253 | 14 | 2 | 2.921 | 1.310 | 3.252 | 3.255 | 3.258 | 1.450 | 1.452 | 1.455 |
| clk | none | 1502 |  | 16/17/18/19/21/22 | 0 | - | - | 2.918 | 3.256 | 3.386 | 1.323 | 1.447 | 1.505 |
| clk | u_estimator.u_sums.g_accumulator\[2\].u_gate.u_cell | 46 | 2188, 1138 | 11 | 5/6/7 | 2.152 | 1.002 | 3.206 | 3.256 | 3.302 | 1.451 | 1.505 | 1.558 |
| clk | u_estimator.u_sums.g_running\[13\].u_res_gate.u_cell | 12 | 763, 242 | 14 | 2 | 2.955 | 1.323 | 3.253 | 3.256 | 3.257 | 1.450 | 1.452 | 1.453 |
| clk | u_estimator.u_sums.g_running\[14\].u_res_gate.u_cell | 12 | 767, 223 | 14 | 2 | 2.957 | 1.325 | 3.254 | 3.257 | 3.260 | 1.452 | 1.454 | 1.456 |
| clk | u_estimator.u_sums.g_running\[10\].u_out_gate.u_cell | 13 | 816, 242 | 14 | 2 | 2.958 | 1.323 | 3.257 | 3.258 | 3.259 | 1.452 | 1.453 | 1.453 |
| clk | u_estimator.u_sums.g_accumulator\[19\].u_gate.u_cell | 46 | 2196, 1043 | 12 | 5/6 | 2.257 | 1.048 | 3.141 | 3.260 | 3.319 | 1.429 | 1.504 | 1.554 |
| clk | u_estimator.u_sums.g_running\[2\].u_res_gate.u_cell | 12 | 766, 193 | 14 | 2 | 2.957 | 1.324 | 3.259 | 3.261 | 3.263 | 1.456 | 1.456 | 1.457 |
| clk | u_estimator.u_sums.g_running\[7\].u_out_gate.u_cell | 13 | 824, 208 | 14 | 2 | 2.965 | 1.326 | 3.260 | 3.261 | 3.263 | 1.452 | 1.452 | 1.452 |
| clk | u_estimator.u_limiter.g_carrier\[2\].u_isolation_gate.u_cell | 13 | 1235, 110 | 18 | 2 | 2.948 | 1.314 | 3.259 | 3.262 | 3.265 | 1.445 | 1.448 | 1.450 |
| clk | u_estimator.u_sums.g_running\[3\].u_res_gate.u_cell | 12 | 759, 212 | 14 | 2 | 2.961 | 1.327 | 3.260 | 3.262 | 3.264 | 1.455 | 1.457 | 1.458 |
| clk | u_reg_file.u_start_gain.u_clock_gate.u_cell | 12 | 1288, 257 | 18 | 2 | 2.972 | 1.323 | 3.262 | 3.262 | 3.263 | 1.448 | 1.448 | 1.448 |
| clk | u_estimator.u_sums.g_running\[15\].u_out_gate.u_cell | 13 | 849, 208 | 14 | 2 | 2.959 | 1.324 | 3.261 | 3.263 | 3.264 | 1.451 | 1.453 | 1.455 |
| clk | u_estimator.u_sums.g_running\[15\].u_res_gate.u_cell | 12 | 761, 234 | 14 | 2 | 2.960 | 1.325 | 3.261 | 3.263 | 3.264 | 1.454 | 1.455 | 1.456 |
| clk | u_reg_file.g_carrier\[10\].u_req_gain.u_clock_gate.u_cell | 12 | 1102, 208 | 14 | 2 | 2.920 | 1.309 | 3.260 | 3.263 | 3.267 | 1.454 | 1.455 | 1.456 |
| clk | u_estimator.u_sums.g_running\[4\].u_res_gate.u_cell | 12 | 767, 178 | 14 | 2 | 2.958 | 1.326 | 3.262 | 3.264 | 3.266 | 1.456 | 1.458 | 1.460 |
| clk | u_estimator.u_sums.g_running\[6\].u_out_gate.u_cell | 13 | 821, 212 | 14 | 2 | 2.964 | 1.325 | 3.261 | 3.264 | 3.268 | 1.454 | 1.455 | 1.456 |
| clk | u_estimator.u_sums.g_running\[13\].u_out_gate.u_cell | 13 | 828, 231 | 14 | 2 | 2.960 | 1.324 | 3.260 | 3.265 | 3.271 | 1.454 | 1.455 | 1.458 |
| clk | u_estimator.u_limiter.g_carrier\[4\].u_isolation_gate.u_cell | 13 | 1239, 113 | 18 | 2 | 2.951 | 1.315 | 3.259 | 3.266 | 3.273 | 1.446 | 1.450 | 1.454 |
| clk | u_estimator.u_sums.g_running\[10\].u_res_gate.u_cell | 12 | 771, 227 | 14 | 2 | 2.961 | 1.326 | 3.265 | 3.266 | 3.266 | 1.457 | 1.457 | 1.458 |
| clk | u_estimator.u_sums.g_running\[4\].u_out_gate.u_cell | 13 | 825, 234 | 14 | 2 | 2.961 | 1.325 | 3.265 | 3.266 | 3.268 | 1.454 | 1.456 | 1.458 |
| clk | u_estimator.u_sums.g_running\[9\].u_res_gate.u_cell | 12 | 784, 253 | 14 | 2 | 2.961 | 1.324 | 3.263 | 3.266 | 3.269 | 1.454 | 1.456 | 1.459 |
| clk | u_sample_sequencer.u_relock_counter.u_clock_gate.u_cell | 16 | 1279, 333 | 18 | 2 | 2.968 | 1.322 | 3.265 | 3.266 | 3.267 | 1.450 | 1.451 | 1.452 |
| clk | u_estimator.u_sums.g_running\[11\].u_out_gate.u_cell | 13 | 815, 208 | 14 | 2 | 2.966 | 1.327 | 3.265 | 3.267 | 3.268 | 1.456 | 1.457 | 1.458 |
| clk | u_estimator.u_sums.g_running\[5\].u_res_gate.u_cell | 12 | 757, 193 | 14 | 2 | 2.959 | 1.326 | 3.264 | 3.267 | 3.270 | 1.457 | 1.458 | 1.460 |
| clk | u_estimator.u_sums.g_running\[5\].u_out_gate.u_cell | 13 | 820, 197 | 14 | 2 | 2.962 | 1.324 | 3.267 | 3.268 | 3.269 | 1.455 | 1.457 | 1.459 |
| clk | u_estimator.u_sums.g_running\[12\].u_res_gate.u_cell | 12 | 763, 231 | 14 | 2 | 2.965 | 1.326 | 3.268 | 3.269 | 3.272 | 1.457 | 1.458 | 1.460 |
| clk | u_estimator.u_sums.g_running\[12\].u_out_gate.u_cell | 13 | 837, 242 | 14 | 2 | 2.961 | 1.325 | 3.265 | 3.270 | 3.276 | 1.456 | 1.458 | 1.460 |
| clk | u_estimator.u_limiter.g_carrier\[3\].u_linear_gate.u_cell | 27 | 1768, 30 | 17 | 2 | 2.903 | 1.292 | 3.263 | 3.271 | 3.278 | 1.446 | 1.453 | 1.460 |
| clk | u_reg_file.g_carrier\[8\].u_req_gain.u_clock_gate.u_cell | 12 | 1086, 204 | 14 | 2 | 2.933 | 1.313 | 3.267 | 3.271 | 3.274 | 1.456 | 1.457 | 1.458 |
| clk | u_estimator.u_limiter.g_carrier\[9\].u_isolation_gate.u_cell | 13 | 1208, 121 | 18 | 2 | 2.956 | 1.316 | 3.268 | 3.272 | 3.274 | 1.448 | 1.451 | 1.453 |
| clk | u_estimator.u_sums.g_running\[7\].u_res_gate.u_cell | 12 | 759, 178 | 14 | 2 | 2.966 | 1.329 | 3.269 | 3.272 | 3.274 | 1.457 | 1.459 | 1.460 |
| clk | u_sample_sequencer.u_dropped_counter.u_clock_gate.u_cell | 16 | 1228, 333 | 18 | 2 | 2.973 | 1.324 | 3.271 | 3.272 | 3.274 | 1.453 | 1.454 | 1.456 |
| clk | u_sample_sequencer.u_empty_counter.u_clock_gate.u_cell | 16 | 1224, 344 | 18 | 2 | 2.974 | 1.325 | 3.270 | 3.272 | 3.274 | 1.451 | 1.452 | 1.454 |
| clk | u_estimator.u_limiter.g_carrier\[14\].u_linear_gate.u_cell | 27 | 1773, 26 | 17 | 2 | 2.898 | 1.291 | 3.260 | 3.273 | 3.288 | 1.444 | 1.455 | 1.466 |
| clk | u_estimator.u_sums.g_running\[6\].u_res_gate.u_cell | 12 | 765, 197 | 14 | 2 | 2.962 | 1.326 | 3.272 | 3.273 | 3.274 | 1.459 | 1.460 | 1.460 |
| clk | u_estimator.u_sums.g_running\[9\].u_out_gate.u_cell | 13 | 801, 219 | 14 | 2 | 2.963 | 1.325 | 3.269 | 3.273 | 3.276 | 1.457 | 1.459 | 1.461 |
| clk | u_estimator.u_limiter.g_carrier\[12\].u_state_gate.u_cell | 13 | 1272, 94 | 18 | 2 | 2.958 | 1.317 | 3.268 | 3.274 | 3.280 | 1.450 | 1.453 | 1.456 |
| clk | u_estimator.u_sums.g_running\[2\].u_out_gate.u_cell | 13 | 800, 242 | 14 | 2 | 2.969 | 1.327 | 3.272 | 3.274 | 3.276 | 1.453 | 1.455 | 1.456 |
| clk | u_estimator.u_sums.g_running\[8\].u_res_gate.u_cell | 12 | 778, 223 | 14 | 2 | 2.968 | 1.329 | 3.274 | 3.275 | 3.276 | 1.460 | 1.461 | 1.463 |
| clk | u_estimator.u_limiter.g_carrier\[0\].u_linear_gate.u_cell | 27 | 1768, 8 | 17 | 2 | 2.902 | 1.292 | 3.268 | 3.276 | 3.283 | 1.449 | 1.458 | 1.463 |
| clk | u_estimator.u_limiter.g_carrier\[13\].u_linear_gate.u_cell | 27 | 1786, 34 | 17 | 2 | 2.901 | 1.291 | 3.260 | 3.276 | 3.292 | 1.443 | 1.457 | 1.469 |
| clk | u_estimator.u_limiter.g_carrier\[2\].u_linear_gate.u_cell | 27 | 1774, 11 | 17 | 2 | 2.903 | 1.292 | 3.272 | 3.276 | 3.280 | 1.449 | 1.453 | 1.458 |
| clk | u_estimator.u_integrator.u_memory_gate.u_cell | 64 | 1798, 287 | 16 | 3 | 2.728 | 1.212 | 3.238 | 3.277 | 3.304 | 1.419 | 1.451 | 1.483 |
| clk | u_estimator.u_limiter.g_carrier\[14\].u_isolation_gate.u_cell | 13 | 1241, 125 | 18 | 2 | 2.953 | 1.315 | 3.275 | 3.278 | 3.280 | 1.452 | 1.453 | 1.455 |
| clk | u_estimator.u_sums.g_running\[14\].u_out_gate.u_cell | 13 | 850, 242 | 14 | 2 | 2.971 | 1.329 | 3.279 | 3.279 | 3.281 | 1.460 | 1.462 | 1.463 |
| clk | u_estimator.u_sums.g_running\[1\].u_out_gate.u_cell | 13 | 795, 246 | 14 | 2 | 2.973 | 1.329 | 3.278 | 3.279 | 3.281 | 1.456 | 1.458 | 1.460 |
| clk | u_estimator.u_sums.g_running\[1\].u_res_gate.u_cell | 12 | 775, 219 | 14 | 2 | 2.965 | 1.328 | 3.279 | 3.280 | 3.283 | 1.462 | 1.464 | 1.466 |
| clk | u_estimator.u_gain_gate.u_cell | 20 | 2149, 185 | 18 | 2 | 2.973 | 1.316 | 3.272 | 3.281 | 3.289 | 1.442 | 1.450 | 1.456 |
| clk | u_estimator.u_sums.g_accumulator\[5\].u_gate.u_cell | 46 | 2209, 1077 | 12 | 5/6 | 2.277 | 1.052 | 3.179 | 3.282 | 3.328 | 1.428 | 1.502 | 1.547 |
| clk | u_input.g_lane\[1\].u_window_gate.u_cell | 28 | 82, 1947 | 13 | 2 | 2.962 | 1.299 | 3.278 | 3.282 | 3.286 | 1.433 | 1.437 | 1.440 |
| clk | u_estimator.u_limiter.g_carrier\[8\].u_isolation_gate.u_cell | 13 | 1223, 87 | 18 | 2 | 2.967 | 1.319 | 3.280 | 3.283 | 3.286 | 1.452 | 1.455 | 1.458 |
| clk | u_estimator.u_capture_gate.u_cell | 382 | 943, 249 | 12 | 6/8 | 2.152 | 0.983 | 3.239 | 3.285 | 3.349 | 1.441 | 1.464 | 1.500 |
| clk | u_estimator.u_limiter.g_carrier\[0\].u_isolation_gate.u_cell | 13 | 1234, 98 | 18 | 2 | 2.965 | 1.318 | 3.282 | 3.285 | 3.289 | 1.453 | 1.455 | 1.458 |
| clk | u_estimator.u_limiter.g_carrier\[3\].u_state_gate.u_cell | 13 | 1251, 91 | 18 | 2 | 2.970 | 1.320 | 3.279 | 3.286 | 3.293 | 1.453 | 1.457 | 1.462 |
| clk | u_estimator.u_limiter.g_carrier\[0\].u_state_gate.u_cell | 13 | 1256, 83 | 18 | 2 | 2.970 | 1.321 | 3.284 | 3.288 | 3.295 | 1.455 | 1.458 | 1.462 |
| clk | u_estimator.u_limiter.g_carrier\[15\].u_linear_gate.u_cell | 27 | 1776, 30 | 17 | 2 | 2.903 | 1.292 | 3.280 | 3.288 | 3.301 | 1.453 | 1.460 | 1.471 |
| clk | u_reg_file.g_band\[2\].u_carrier_map.u_clock_gate.u_cell | 32 | 1613, 215 | 17 | 2 | 2.936 | 1.303 | 3.281 | 3.288 | 3.292 | 1.451 | 1.456 | 1.459 |
| clk | u_estimator.u_limiter.g_carrier\[11\].u_linear_gate.u_cell | 27 | 1781, 23 | 17 | 2 | 2.899 | 1.290 | 3.280 | 3.289 | 3.300 | 1.454 | 1.462 | 1.471 |
| clk | u_estimator.u_sums.g_running\[0\].u_res_gate.u_cell | 12 | 767, 219 | 14 | 2 | 2.977 | 1.332 | 3.286 | 3.289 | 3.292 | 1.463 | 1.465 | 1.466 |
| clk | u_estimator.u_limiter.g_carrier\[1\].u_state_gate.u_cell | 13 | 1240, 94 | 18 | 2 | 2.971 | 1.321 | 3.287 | 3.291 | 3.295 | 1.455 | 1.459 | 1.461 |
| clk | u_estimator.u_limiter.g_carrier\[15\].u_isolation_gate.u_cell | 13 | 1214, 110 | 18 | 2 | 2.958 | 1.317 | 3.290 | 3.292 | 3.294 | 1.458 | 1.460 | 1.462 |
| clk | u_input.g_lane\[0\].u_window_gate.u_cell | 28 | 81, 1077 | 13 | 2 | 2.974 | 1.301 | 3.289 | 3.292 | 3.296 | 1.436 | 1.440 | 1.444 |
| clk | u_reg_file.g_carrier\[6\].u_req_gain.u_clock_gate.u_cell | 12 | 1099, 284 | 14 | 2 | 2.957 | 1.321 | 3.291 | 3.293 | 3.296 | 1.462 | 1.464 | 1.466 |
| clk | u_reg_file.g_band\[3\].u_carrier_map.u_clock_gate.u_cell | 32 | 1610, 227 | 17 | 2 | 2.939 | 1.305 | 3.280 | 3.295 | 3.302 | 1.448 | 1.458 | 1.465 |
| clk | u_reg_file.g_carrier\[11\].u_req_gain.u_clock_gate.u_cell | 12 | 1073, 215 | 19 | 2 | 2.947 | 1.312 | 3.294 | 3.295 | 3.296 | 1.456 | 1.458 | 1.460 |
| clk | u_estimator.u_limiter.g_carrier\[12\].u_isolation_gate.u_cell | 13 | 1221, 91 | 18 | 2 | 2.974 | 1.321 | 3.294 | 3.296 | 3.298 | 1.457 | 1.458 | 1.460 |
| clk | u_estimator.u_limiter.g_carrier\[5\].u_isolation_gate.u_cell | 13 | 1235, 136 | 18 | 2 | 2.986 | 1.324 | 3.290 | 3.296 | 3.301 | 1.455 | 1.458 | 1.460 |
| clk | u_estimator.u_sums.g_running\[3\].u_out_gate.u_cell | 13 | 793, 208 | 14 | 2 | 2.983 | 1.332 | 3.293 | 3.296 | 3.299 | 1.461 | 1.462 | 1.463 |
| clk | u_reg_file.g_carrier\[7\].u_req_gain.u_clock_gate.u_cell | 12 | 1092, 302 | 14 | 2 | 2.961 | 1.322 | 3.292 | 3.296 | 3.301 | 1.463 | 1.465 | 1.469 |
| clk | u_estimator.u_limiter.g_carrier\[8\].u_state_gate.u_cell | 13 | 1243, 91 | 18 | 2 | 2.969 | 1.321 | 3.292 | 3.297 | 3.305 | 1.459 | 1.462 | 1.465 |
| clk | u_estimator.u_sums.g_accumulator\[15\].u_gate.u_cell | 46 | 2187, 1081 | 11 | 5/6/7 | 2.150 | 1.001 | 3.238 | 3.297 | 3.385 | 1.478 | 1.526 | 1.593 |
| clk | u_estimator.u_limiter.g_carrier\[12\].u_linear_gate.u_cell | 27 | 1760, 8 | 17 | 2 | 2.907 | 1.293 | 3.282 | 3.298 | 3.309 | 1.454 | 1.466 | 1.473 |
| clk | u_estimator.u_limiter.g_carrier\[3\].u_isolation_gate.u_cell | 13 | 1212, 106 | 18 | 2 | 2.976 | 1.321 | 3.296 | 3.298 | 3.299 | 1.457 | 1.459 | 1.460 |
| clk | u_input.g_lane\[2\].u_window_gate.u_cell | 28 | 83, 2389 | 13 | 2 | 2.981 | 1.304 | 3.293 | 3.298 | 3.303 | 1.439 | 1.444 | 1.448 |
| clk | u_estimator.u_limiter.g_carrier\[11\].u_state_gate.u_cell | 13 | 1268, 132 | 18 | 2 | 2.979 | 1.323 | 3.294 | 3.299 | 3.305 | 1.458 | 1.461 | 1.463 |
| clk | u_estimator.u_sums.g_accumulator\[28\].u_gate.u_cell | 46 | 2188, 1043 | 11 | 5/6/7 | 2.163 | 1.005 | 3.224 | 3.299 | 3.415 | 1.463 | 1.517 | 1.592 |
| clk | u_reg_file.g_carrier\[1\].u_req_gain.u_clock_gate.u_cell | 12 | 1094, 291 | 14 | 2 | 2.966 | 1.323 | 3.295 | 3.299 | 3.302 | 1.462 | 1.465 | 1.468 |
| clk | u_reg_file.u_out_floor.u_clock_gate.u_cell | 12 | 1221, 253 | 19 | 2 | 3.017 | 1.341 | 3.298 | 3.299 | 3.300 | 1.460 | 1.462 | 1.462 |
| clk | u_reg_file.g_band\[0\].u_carrier_map.u_clock_gate.u_cell | 32 | 1610, 265 | 17 | 2 | 2.940 | 1.306 | 3.291 | 3.300 | 3.304 | 1.453 | 1.462 | 1.467 |
| clk | u_reg_file.g_carrier\[13\].u_req_gain.u_clock_gate.u_cell | 12 | 1100, 265 | 14 | 2 | 2.956 | 1.320 | 3.295 | 3.300 | 3.304 | 1.464 | 1.469 | 1.473 |
| clk | u_estimator.u_limiter.g_carrier\[6\].u_isolation_gate.u_cell | 13 | 1233, 125 | 18 | 2 | 2.989 | 1.325 | 3.297 | 3.303 | 3.307 | 1.456 | 1.459 | 1.462 |
| clk | u_reg_file.g_band\[1\].u_carrier_map.u_clock_gate.u_cell | 32 | 1613, 276 | 17 | 2 | 2.940 | 1.306 | 3.296 | 3.303 | 3.313 | 1.457 | 1.467 | 1.474 |
| clk | u_estimator.u_limiter.g_carrier\[5\].u_state_gate.u_cell | 13 | 1248, 132 | 18 | 2 | 2.982 | 1.323 | 3.301 | 3.304 | 3.308 | 1.460 | 1.462 | 1.464 |
| clk | u_estimator.u_sums.g_accumulator\[6\].u_gate.u_cell | 46 | 2190, 1111 | 11 | 5/6/7 | 2.162 | 1.005 | 3.233 | 3.304 | 3.393 | 1.451 | 1.518 | 1.582 |
| clk | u_estimator.u_limiter.g_carrier\[1\].u_isolation_gate.u_cell | 13 | 1214, 98 | 18 | 2 | 2.978 | 1.323 | 3.301 | 3.305 | 3.308 | 1.458 | 1.461 | 1.464 |
| clk | u_estimator.u_limiter.g_carrier\[9\].u_linear_gate.u_cell | 27 | 1788, 45 | 17 | 2 | 2.915 | 1.296 | 3.297 | 3.307 | 3.322 | 1.460 | 1.469 | 1.482 |
| clk | u_estimator.u_limiter.g_carrier\[10\].u_state_gate.u_cell | 13 | 1248, 129 | 18 | 2 | 2.988 | 1.326 | 3.303 | 3.308 | 3.315 | 1.461 | 1.463 | 1.466 |
| clk | u_estimator.u_limiter.g_carrier\[5\].u_linear_gate.u_cell | 27 | 1764, 57 | 17 | 2 | 2.928 | 1.303 | 3.297 | 3.308 | 3.315 | 1.460 | 1.471 | 1.478 |
| clk | u_reg_file.u_margin.u_clock_gate.u_cell | 10 | 1251, 212 | 19 | 2 | 3.019 | 1.342 | 3.305 | 3.308 | 3.311 | 1.463 | 1.465 | 1.466 |
| clk | u_reg_file.g_carrier\[5\].u_req_gain.u_clock_gate.u_cell | 12 | 1097, 314 | 14 | 2 | 2.956 | 1.320 | 3.301 | 3.310 | 3.316 | 1.467 | 1.474 | 1.480 |
| clk | u_estimator.u_limiter.g_carrier\[1\].u_linear_gate.u_cell | 27 | 1769, 15 | 17 | 2 | 2.902 | 1.292 | 3.303 | 3.311 | 3.319 | 1.473 | 1.480 | 1.488 |
| clk | u_estimator.u_limiter.g_carrier\[7\].u_state_gate.u_cell | 13 | 1244, 136 | 18 | 2 | 2.987 | 1.326 | 3.309 | 3.312 | 3.317 | 1.463 | 1.465 | 1.468 |
| clk | u_estimator.u_limiter.g_carrier\[2\].u_state_gate.u_cell | 13 | 1280, 117 | 18 | 2 | 2.988 | 1.328 | 3.308 | 3.313 | 3.319 | 1.464 | 1.466 | 1.470 |
| clk | u_estimator.u_limiter.g_carrier\[11\].u_isolation_gate.u_cell | 13 | 1214, 136 | 18 | 2 | 2.996 | 1.328 | 3.313 | 3.315 | 3.316 | 1.462 | 1.463 | 1.464 |
| clk | u_estimator.u_limiter.g_carrier\[13\].u_isolation_gate.u_cell | 13 | 1212, 125 | 18 | 2 | 2.992 | 1.326 | 3.311 | 3.316 | 3.322 | 1.462 | 1.465 | 1.470 |
| clk | u_estimator.u_limiter.g_carrier\[10\].u_isolation_gate.u_cell | 13 | 1210, 132 | 18 | 2 | 2.999 | 1.329 | 3.317 | 3.318 | 3.319 | 1.462 | 1.464 | 1.465 |
| clk | u_estimator.u_limiter.g_carrier\[4\].u_state_gate.u_cell | 13 | 1248, 98 | 18 | 2 | 2.993 | 1.329 | 3.317 | 3.320 | 3.322 | 1.468 | 1.470 | 1.471 |
| clk | u_estimator.u_limiter.g_carrier\[4\].u_linear_gate.u_cell | 27 | 1771, 38 | 17 | 2 | 2.941 | 1.306 | 3.311 | 3.322 | 3.335 | 1.464 | 1.474 | 1.483 |
| clk | u_estimator.u_limiter.g_carrier\[8\].u_linear_gate.u_cell | 27 | 1773, 23 | 17 | 2 | 2.918 | 1.296 | 3.305 | 3.322 | 3.336 | 1.460 | 1.474 | 1.487 |
| clk | u_estimator.u_limiter.g_carrier\[14\].u_state_gate.u_cell | 13 | 1251, 125 | 18 | 2 | 2.996 | 1.328 | 3.317 | 3.323 | 3.329 | 1.465 | 1.468 | 1.471 |
| clk | u_reg_file.u_rdata.u_clock_gate.u_cell | 32 | 1284, 147 | 17 | 3 | 2.804 | 1.252 | 3.308 | 3.327 | 3.348 | 1.458 | 1.471 | 1.496 |
| clk | u_estimator.u_limiter.g_carrier\[7\].u_linear_gate.u_cell | 27 | 1765, 49 | 17 | 2 | 2.936 | 1.305 | 3.314 | 3.329 | 3.344 | 1.471 | 1.484 | 1.497 |
| clk | u_estimator.u_limiter.g_carrier\[6\].u_state_gate.u_cell | 13 | 1245, 121 | 17 | 3 | 2.865 | 1.276 | 3.327 | 3.331 | 3.336 | 1.469 | 1.471 | 1.473 |
| clk | u_reg_file.u_rd_addr.u_clock_gate.u_cell | 7 | 1754, 193 | 18 | 2 | 3.065 | 1.359 | 3.335 | 3.335 | 3.336 | 1.474 | 1.474 | 1.475 |
| clk | u_estimator.u_limiter.g_carrier\[13\].u_state_gate.u_cell | 13 | 1248, 117 | 18 | 2 | 3.004 | 1.332 | 3.343 | 3.347 | 3.351 | 1.474 | 1.477 | 1.479 |
| clk | u_estimator.u_limiter.g_carrier\[15\].u_state_gate.u_cell | 13 | 1246, 110 | 18 | 2 | 3.021 | 1.338 | 3.343 | 3.349 | 3.355 | 1.476 | 1.478 | 1.480 |
| clk | u_estimator.u_limiter.g_carrier\[6\].u_linear_gate.u_cell | 27 | 1765, 42 | 17 | 2 | 2.949 | 1.309 | 3.338 | 3.350 | 3.360 | 1.479 | 1.490 | 1.499 |
| clk | u_estimator.u_limiter.g_carrier\[10\].u_linear_gate.u_cell | 27 | 1776, 8 | 17 | 2 | 2.930 | 1.300 | 3.331 | 3.352 | 3.363 | 1.475 | 1.492 | 1.501 |
| clk | u_reg_file.u_res_floor.u_clock_gate.u_cell | 12 | 1221, 219 | 18 | 3 | 2.929 | 1.302 | 3.375 | 3.377 | 3.379 | 1.489 | 1.490 | 1.491 |
| clk | u_reg_file.g_band\[0\].u_band_cfg.u_clock_gate.u_cell | 10 | 1551, 151 | 17 | 3 | 2.946 | 1.308 | 3.387 | 3.389 | 3.390 | 1.494 | 1.494 | 1.494 |
| clk | u_reg_file.g_band\[1\].u_band_cfg.u_clock_gate.u_cell | 10 | 1555, 155 | 17 | 3 | 2.947 | 1.308 | 3.390 | 3.392 | 3.394 | 1.494 | 1.495 | 1.496 |
| clk | u_reg_file.g_band\[3\].u_band_cfg.u_clock_gate.u_cell | 10 | 1553, 193 | 17 | 3 | 2.946 | 1.310 | 3.392 | 3.394 | 3.397 | 1.498 | 1.499 | 1.500 |
| clk | u_estimator.u_limiter.g_carrier\[9\].u_state_gate.u_cell | 13 | 1242, 106 | 17 | 3 | 2.905 | 1.288 | 3.397 | 3.405 | 3.412 | 1.494 | 1.498 | 1.501 |

Registers by the second and third tree cells from the port (below the root buffer, latency buffers and pad cells left out), earliest mean first:

| Clock | Trunk | Third cell at (um) | Registers | Slow min | Slow mean | Slow max | Fast min | Fast mean | Fast max |
|---|---|---|---|---|---|---|---|---|---|
| reg_clk | clkreg_0_0 / clkreg_gates_0_0 | 1208, 60 | 73 | 1.094 | 1.129 | 1.196 | 0.474 | 0.491 | 0.542 |
| reg_clk | clkreg_0_0 / clkreg_registers_1_0 | 1200, 79 | 12 | 1.243 | 1.244 | 1.244 | 0.526 | 0.526 | 0.527 |
| clk | clktrunk_east_0 / clkeast | 2287, 2389 | 2804 | 2.918 | 3.172 | 3.415 | 1.323 | 1.446 | 1.593 |
| clk | clkwest / clkwest_low_wire_0 | 30, 2449 | 207 | 3.215 | 3.257 | 3.332 | 1.404 | 1.424 | 1.451 |
| clk | clkwest / clkwest_high_wire_0 | 42, 2438 | 165 | 3.247 | 3.274 | 3.298 | 1.426 | 1.437 | 1.447 |
| clk | clktrunk_south_0 / clktrunk_south_1 | 54, 1848 | 3462 | 3.161 | 3.287 | 3.412 | 1.409 | 1.463 | 1.505 |

Mean late latency at the slow corner on tiles of 547 um, north at the top, registers in parentheses:

| Clock | Tile from y (um) | x 0 | x 547 | x 1094 | x 1641 | x 2189 |
|---|---|---|---|---|---|---|
| clk | 3830 | - | - | - | - | 2.955 (9) |
| clk | 3283 | 3.266 (114) | - | - | 2.941 (4) | 2.953 (81) |
| clk | 2736 | - | - | - | 2.999 (2) | 2.991 (17) |
| clk | 2189 | 3.291 (84) | - | - | 3.221 (13) | 3.143 (204) |
| clk | 1641 | 3.250 (84) | - | - | 3.198 (57) | 3.232 (758) |
| clk | 1094 | 3.332 (5) | - | - | 3.227 (59) | 3.213 (620) |
| clk | 547 | 3.246 (83) | - | - | 3.114 (48) | 3.135 (312) |
| clk | 0 | 3.231 (71) | 3.247 (1281) | 3.313 (1204) | 3.303 (949) | 3.121 (579) |
| reg_clk | 3830 | - | - | - | - | - |
| reg_clk | 3283 | - | - | - | - | - |
| reg_clk | 2736 | - | - | - | - | - |
| reg_clk | 2189 | - | - | - | - | - |
| reg_clk | 1641 | - | - | - | - | - |
| reg_clk | 1094 | - | - | - | - | - |
| reg_clk | 547 | - | - | - | - | - |
| reg_clk | 0 | - | - | 1.145 (85) | - | - |

Earliest and latest five registers of each clock at the slow corner:

| Clock | Pin | Gate | Cells above gate | Cells below | Latency buffers | x (um) | y (um) | Slow late (ns) |
|---|---|---|---|---|---|---|---|---|
| clk | g_column\[3\].u_column_stage.est_data\[10\]$_DFF_P_/CLK | none | 16 | 0 | 5 | 2206 | 3761 | 2.918 |
| clk | g_column\[3\].u_column_stage.est_data\[1\]$_DFF_P_/CLK | none | 16 | 0 | 5 | 2209 | 3765 | 2.918 |
| clk | g_column\[3\].u_column_stage.est_data\[13\]$_DFF_P_/CLK | none | 16 | 0 | 5 | 2195 | 3757 | 2.918 |
| clk | g_column\[3\].u_column_stage.est_data\[4\]$_DFF_P_/CLK | none | 16 | 0 | 5 | 2207 | 3738 | 2.918 |
| clk | g_column\[3\].u_column_stage.est_data\[3\]$_DFF_P_/CLK | none | 16 | 0 | 5 | 2194 | 3769 | 2.919 |
| clk | u_estimator.u_sums.g_accumulator\[28\].value\[37\]$_DFF_P_/CLK | u_estimator.u_sums.g_accumulator\[28\].u_gate.u_cell | 11 | 6 | 2 | 2257 | 2151 | 3.411 |
| clk | u_estimator.u_limiter.g_carrier\[9\].count\[0\]$_DFF_PN0_/CLK | u_estimator.u_limiter.g_carrier\[9\].u_state_gate.u_cell | 17 | 3 | 6 | 1301 | 132 | 3.411 |
| clk | u_estimator.u_limiter.g_carrier\[9\].rise\[3\]$_DFF_PN0_/CLK | u_estimator.u_limiter.g_carrier\[9\].u_state_gate.u_cell | 17 | 3 | 6 | 1260 | 79 | 3.412 |
| clk | u_estimator.u_sums.g_accumulator\[28\].value\[31\]$_DFF_P_/CLK | u_estimator.u_sums.g_accumulator\[28\].u_gate.u_cell | 11 | 6 | 2 | 2187 | 2158 | 3.412 |
| clk | u_estimator.u_sums.g_accumulator\[28\].value\[21\]$_DFF_P_/CLK | u_estimator.u_sums.g_accumulator\[28\].u_gate.u_cell | 11 | 6 | 2 | 2335 | 2223 | 3.415 |
| reg_clk | u_reg_port.reg_rdata\[14\]$_DFF_PN0_/CLK | u_reg_port.u_rdata_gate.u_cell | 5 | 2 | 2 | 1174 | 34 | 1.094 |
| reg_clk | u_reg_port.reg_rdata\[21\]$_DFF_PN0_/CLK | u_reg_port.u_rdata_gate.u_cell | 5 | 2 | 2 | 1173 | 15 | 1.094 |
| reg_clk | u_reg_port.reg_rdata\[28\]$_DFF_PN0_/CLK | u_reg_port.u_rdata_gate.u_cell | 5 | 2 | 2 | 1174 | 19 | 1.094 |
| reg_clk | u_reg_port.reg_rdata\[0\]$_DFF_PN0_/CLK | u_reg_port.u_rdata_gate.u_cell | 5 | 2 | 2 | 1180 | 23 | 1.094 |
| reg_clk | u_reg_port.reg_rdata\[16\]$_DFF_PN0_/CLK | u_reg_port.u_rdata_gate.u_cell | 5 | 2 | 2 | 1190 | 30 | 1.094 |
| reg_clk | u_reg_port.settle\[0\]$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1174 | 79 | 1.244 |
| reg_clk | u_reg_port.u_reset_sync.rst_out_n$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1199 | 15 | 1.244 |
| reg_clk | u_reg_port.served$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1188 | 68 | 1.244 |
| reg_clk | u_reg_port.settle\[1\]$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1186 | 76 | 1.244 |
| reg_clk | u_reg_port.u_core_reset_sync.stage1$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1174 | 121 | 1.244 |

| Memory clock pin | Gate | Tree cells | Slow early | Slow late | Fast early | Fast late |
|---|---|---|---|---|---|---|
| u_estimator.u_integrator.u_ram.u_ram/A_CLK | none | 22 | 3.027 | 3.346 | 1.344 | 1.485 |

## Partition clock pins

The partition's insertion delay is its timing view's min and max clock tree path; its registers see the pin's arrival plus that delay.

| Pin | Corner | Early arrival (ns) | Late arrival (ns) | View insertion (ns) | Partition registers, late (ns) |
|---|---|---|---|---|---|
| u_band_a/clk | slow | 0.966 | 1.068 | 1.871 to 2.295 | 2.939 to 3.363 |
| u_band_a/clk | fast | 0.426 | 0.471 | 0.860 to 1.059 | 1.330 to 1.530 |
| u_band_b/clk | slow | 1.070 | 1.182 | 1.871 to 2.295 | 3.053 to 3.478 |
| u_band_b/clk | fast | 0.470 | 0.519 | 0.860 to 1.059 | 1.379 to 1.579 |
| u_band_c/clk | slow | 1.113 | 1.230 | 1.871 to 2.295 | 3.101 to 3.526 |
| u_band_c/clk | fast | 0.483 | 0.534 | 0.860 to 1.059 | 1.393 to 1.593 |
| u_band_d/clk | slow | 0.971 | 1.073 | 1.871 to 2.295 | 2.944 to 3.368 |
| u_band_d/clk | fast | 0.436 | 0.482 | 0.860 to 1.059 | 1.342 to 1.541 |

## Partition interfaces

Paths into a partition's data inputs and from its data outputs (scan ports left out), one a pin or endpoint. Setup is timed at the slow corner and hold at the fast one. The top side is the late clock arrival at the top's registers on those paths; the partition side is its clock pin's late arrival plus the view's insertion delay.

| Partition | Direction | Worst setup (ns) | Worst hold (ns) | Paths | Top registers | Top side slow (ns) | Partition side slow (ns) | Top side fast (ns) | Partition side fast (ns) |
|---|---|---|---|---|---|---|---|---|---|
| u_band_a | into | 2.978 | 0.339 | 60 | 61 | 3.115 to 3.342 | 2.939 to 3.363 | 1.401 to 1.484 | 1.330 to 1.530 |
| u_band_a | from | 3.919 | 0.204 | 58 | 57 | 3.110 to 3.380 | 2.939 to 3.363 | 1.401 to 1.496 | 1.330 to 1.530 |
| u_band_b | into | 2.156 | 0.330 | 60 | 61 | 3.115 to 3.342 | 3.053 to 3.478 | 1.401 to 1.484 | 1.379 to 1.579 |
| u_band_b | from | 4.545 | 0.191 | 58 | 57 | 3.064 to 3.227 | 3.053 to 3.478 | 1.373 to 1.437 | 1.379 to 1.579 |
| u_band_c | into | 1.041 | 0.213 | 60 | 61 | 2.990 to 3.342 | 3.101 to 3.526 | 1.351 to 1.484 | 1.393 to 1.593 |
| u_band_c | from | 3.033 | 0.275 | 58 | 57 | 2.938 to 3.192 | 3.101 to 3.526 | 1.333 to 1.426 | 1.393 to 1.593 |
| u_band_d | into | 0.847 | 0.404 | 60 | 62 | 3.004 to 3.342 | 2.944 to 3.368 | 1.350 to 1.484 | 1.342 to 1.541 |
| u_band_d | from | 2.731 | 0.344 | 58 | 57 | 2.918 to 3.380 | 2.944 to 3.368 | 1.323 to 1.496 | 1.342 to 1.541 |

## Tree cells

Cells reached from a clock port through clock nets. A dummy load is a cell on a clock net whose output is left open (the tree builder's clkload cells).

| Kind | Cells | Area (um2) | Masters |
|---|---|---|---|
| Clock buffers | 1536 | 69673 | sg13g2_buf_16 1536 |
| Clock gates | 196 | 6046 | sg13g2_slgcp_1 196 |
| Pad cells (clkpad_) | 1017 | 9321 | sg13g2_dlygate4sd3_1 13, sg13g2_buf_2 1004 |
| Antenna diodes on clock nets | 38 | 207 | sg13g2_antennanp 38 |

| Repair buffers | Cells | Area (um2) | Masters |
|---|---|---|---|
| ECO buffers (eco_drive_) | 93 | 1350 | sg13g2_buf_4 93 |
| ECO buffers (eco_load_) | 12 | 174 | sg13g2_buf_4 12 |
| ECO buffers (eco_slew_) | 9 | 131 | sg13g2_buf_4 9 |
| Hold buffers added after the tree stage | 192 | 3135 | sg13g2_dlygate4sd3_1 192 |
| Hold buffers from the tree stage | 177 | 2890 | sg13g2_dlygate4sd3_1 177 |

## Clock power

Typical corner, sign-off's activity file build/signoff/retezat_sfc/activity/activity.tcl. Groups are report_power's; the tree's kinds sum instance_power over their cells, with the switching power of the nets that they drive.
The partitions count as macros through their timing views, which carry no power, so their own power is not in these figures.

| Group | Internal (mW) | Switching (mW) | Leakage (mW) | Total (mW) |
|---|---|---|---|---|
| Clock | 11.544 | 6.360 | 0.004 | 17.909 |
| Sequential | 15.977 | 1.062 | 0.009 | 17.048 |
| Combinational | 2.050 | 5.277 | 0.007 | 7.333 |
| Macro | 3.932 | 0.000 | 0.000 | 3.932 |
| Total | 33.503 | 12.699 | 0.020 | 46.222 |
| Clock buffers | 10.206 | 5.791 | 0.004 | 16.001 |
| Pad cells (clkpad_) | 0.835 | 0.511 | 0.000 | 1.346 |
| Clock gates | 0.504 | 0.058 | 0.000 | 0.562 |
