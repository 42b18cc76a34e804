# run flow-58, commit 165a4cf: make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--record RUN=flow-58
# written by scripts/record_run.py from the build folder's reports

# Clock trees of retezat_sfc

Database build/retezat_sfc/6_final.odb, mode func. Parasitics: SPEF build/signoff/retezat_sfc/parasitics/{pvt}.spef at each corner (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C). Power: sign-off's activity file build/signoff/retezat_sfc/activity/activity.tcl.
Hold buffers are told apart by the tree stage's database build/retezat_sfc/5_cts.odb.
The report took 45 s.

## Register latency

Arrival of the rising clock edge at the register clock pins, derates included. Spread is the latest late arrival less the earliest early one, as in the layout figures; late spread and the percentiles use late arrivals only.
The memories' clock pins count among the registers, as all_registers returns them.

| Clock | Corner | Registers | Min early (ns) | Max late (ns) | Spread (ns) | Min late (ns) | Late spread (ns) | 1% | 5% | 50% | 95% | 99% | 1% to 99% (ns) |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| clk | slow | 6639 | 2.615 | 3.427 | 0.811 | 2.891 | 0.536 | 2.924 | 3.108 | 3.216 | 3.345 | 3.381 | 0.457 |
| clk | fast | 6639 | 1.183 | 1.613 | 0.429 | 1.308 | 0.305 | 1.329 | 1.406 | 1.441 | 1.526 | 1.565 | 0.236 |
| reg_clk | slow | 85 | 0.982 | 1.248 | 0.266 | 1.085 | 0.163 | 1.085 | 1.085 | 1.111 | 1.247 | 1.247 | 0.162 |
| reg_clk | fast | 85 | 0.416 | 0.528 | 0.111 | 0.460 | 0.067 | 0.461 | 0.461 | 0.474 | 0.527 | 0.527 | 0.067 |

Late arrivals in bins of 0.05 ns (lower edge, registers):

- clk at slow: 2.85 7, 2.90 131, 2.95 48, 3.05 103, 3.10 558, 3.15 1854, 3.20 1686, 3.25 1274, 3.30 706, 3.35 266, 3.40 6
- clk at fast: 1.30 186, 1.35 18, 1.40 3602, 1.45 2112, 1.50 572, 1.55 131, 1.60 18
- reg_clk at slow: 1.05 37, 1.10 15, 1.15 21, 1.20 12
- reg_clk at fast: 0.45 52, 0.50 33

## Latency by branch

Tree cells are counted from the clock port to the register, the gate included; latency buffers are the tree builder's delaybuf_ cells and the top's clkpad_ cells on the way. Latencies are late arrivals.

| Clock | Gated | Tree cells | Latency buffers | Registers | Slow min | Slow mean | Slow max | Fast min | Fast mean | Fast max |
|---|---|---|---|---|---|---|---|---|---|---|
| clk | no | 15 | 4 | 44 | 3.110 | 3.118 | 3.124 | 1.407 | 1.414 | 1.421 |
| clk | no | 15 | 3 | 151 | 3.106 | 3.116 | 3.132 | 1.410 | 1.417 | 1.428 |
| clk | yes | 15 | 2 | 128 | 2.917 | 3.035 | 3.161 | 1.323 | 1.378 | 1.434 |
| clk | yes | 15 | 3 | 64 | 2.941 | 2.952 | 2.963 | 1.335 | 1.340 | 1.345 |
| clk | no | 16 | 5 | 123 | 2.891 | 3.048 | 3.129 | 1.311 | 1.386 | 1.418 |
| clk | no | 16 | 7 | 1 | 2.901 | 2.901 | 2.901 | 1.308 | 1.308 | 1.308 |
| clk | no | 16 | 6 | 58 | 2.925 | 3.236 | 3.282 | 1.321 | 1.411 | 1.427 |
| clk | yes | 16 | 5 | 112 | 3.330 | 3.342 | 3.353 | 1.451 | 1.458 | 1.465 |
| clk | no | 17 | 6 | 102 | 2.974 | 3.284 | 3.346 | 1.346 | 1.441 | 1.463 |
| clk | no | 17 | 7 | 118 | 3.200 | 3.370 | 3.387 | 1.436 | 1.471 | 1.490 |
| clk | no | 17 | 4 | 503 | 3.256 | 3.284 | 3.325 | 1.441 | 1.457 | 1.477 |
| clk | yes | 17 | 2 | 685 | 3.105 | 3.220 | 3.310 | 1.398 | 1.486 | 1.561 |
| clk | yes | 17 | 1 | 372 | 3.191 | 3.287 | 3.388 | 1.470 | 1.537 | 1.613 |
| clk | yes | 17 | 3 | 6 | 3.119 | 3.156 | 3.165 | 1.402 | 1.431 | 1.437 |
| clk | no | 17 | 8 | 14 | 3.273 | 3.296 | 3.342 | 1.423 | 1.431 | 1.447 |
| clk | no | 17 | 9 | 1 | 3.317 | 3.317 | 3.317 | 1.433 | 1.433 | 1.433 |
| clk | yes | 18 | 4 | 349 | 3.089 | 3.166 | 3.270 | 1.399 | 1.441 | 1.496 |
| clk | yes | 18 | 3 | 215 | 3.158 | 3.252 | 3.356 | 1.424 | 1.484 | 1.568 |
| clk | yes | 18 | 2 | 12 | 3.236 | 3.331 | 3.427 | 1.467 | 1.534 | 1.602 |
| clk | yes | 19 | 3 | 6 | 3.222 | 3.222 | 3.222 | 1.428 | 1.428 | 1.428 |
| clk | yes | 19 | 2 | 30 | 3.300 | 3.309 | 3.317 | 1.485 | 1.493 | 1.500 |
| clk | yes | 19 | 1 | 214 | 3.310 | 3.335 | 3.366 | 1.487 | 1.501 | 1.514 |
| clk | yes | 19 | 5 | 494 | 3.086 | 3.186 | 3.309 | 1.403 | 1.443 | 1.518 |
| clk | yes | 19 | 6 | 56 | 3.107 | 3.145 | 3.171 | 1.403 | 1.421 | 1.435 |
| clk | no | 20 | 9 | 46 | 3.189 | 3.196 | 3.208 | 1.438 | 1.444 | 1.451 |
| clk | yes | 20 | 4 | 532 | 3.157 | 3.202 | 3.307 | 1.409 | 1.438 | 1.470 |
| clk | yes | 20 | 5 | 424 | 3.152 | 3.193 | 3.227 | 1.401 | 1.417 | 1.436 |
| clk | yes | 20 | 6 | 20 | 3.196 | 3.236 | 3.248 | 1.428 | 1.473 | 1.488 |
| clk | yes | 21 | 7 | 28 | 3.164 | 3.199 | 3.277 | 1.406 | 1.428 | 1.473 |
| clk | yes | 21 | 8 | 56 | 3.238 | 3.255 | 3.291 | 1.421 | 1.438 | 1.468 |
| clk | yes | 21 | 6 | 1288 | 3.149 | 3.228 | 3.386 | 1.399 | 1.431 | 1.482 |
| clk | no | 22 | 9 | 201 | 3.218 | 3.231 | 3.247 | 1.419 | 1.428 | 1.434 |
| clk | no | 22 | 10 | 56 | 3.206 | 3.219 | 3.240 | 1.410 | 1.418 | 1.429 |
| clk | yes | 22 | 7 | 45 | 3.250 | 3.276 | 3.303 | 1.443 | 1.451 | 1.462 |
| clk | no | 23 | 11 | 14 | 3.264 | 3.266 | 3.268 | 1.438 | 1.440 | 1.442 |
| clk | no | 23 | 10 | 71 | 3.185 | 3.193 | 3.198 | 1.414 | 1.418 | 1.422 |
| reg_clk | yes | 7 | 1 | 20 | 1.098 | 1.110 | 1.127 | 0.460 | 0.466 | 0.474 |
| reg_clk | yes | 7 | 0 | 21 | 1.157 | 1.162 | 1.175 | 0.516 | 0.519 | 0.528 |
| reg_clk | yes | 8 | 2 | 32 | 1.085 | 1.087 | 1.090 | 0.471 | 0.473 | 0.476 |
| reg_clk | no | 10 | 6 | 12 | 1.244 | 1.246 | 1.248 | 0.526 | 0.527 | 0.527 |

Each clock gate's registers, earliest mean first. Cells above the gate count from the port; cells below, from the gate to the register.

| Clock | Gate | Registers | Gate at (um) | Cells above | Cells below | GCLK slow (ns) | GCLK fast (ns) | Slow min | Slow mean | Slow max | Fast min | Fast mean | Fast max |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| reg_clk | u_reg_port.u_rdata_gate.u_cell | 32 | 1188, 49 | 5 | 2 | 0.774 | 0.341 | 1.085 | 1.087 | 1.090 | 0.471 | 0.473 | 0.476 |
| reg_clk | u_reg_port.u_hold_gate.u_cell | 41 | 1202, 72 | 3 | 3 | 0.583 | 0.257 | 1.098 | 1.137 | 1.175 | 0.460 | 0.493 | 0.528 |
| reg_clk | none | 12 |  | 10 | 0 | - | - | 1.244 | 1.246 | 1.248 | 0.526 | 0.527 | 0.527 |
| clk | u_output.g_lane\[2\].u_port_gate.u_cell | 32 | 2362, 2623 | 12 | 2 | 2.611 | 1.195 | 2.917 | 2.920 | 2.923 | 1.323 | 1.327 | 1.330 |
| clk | u_output.g_lane\[2\].u_sample_gate.u_cell | 32 | 2187, 2657 | 12 | 2 | 2.613 | 1.195 | 2.923 | 2.925 | 2.927 | 1.329 | 1.330 | 1.332 |
| clk | u_output.g_lane\[3\].u_sample_gate.u_cell | 32 | 2192, 3731 | 12 | 2 | 2.622 | 1.198 | 2.941 | 2.943 | 2.944 | 1.335 | 1.337 | 1.338 |
| clk | u_output.g_lane\[3\].u_port_gate.u_cell | 32 | 2363, 3387 | 12 | 2 | 2.654 | 1.209 | 2.958 | 2.961 | 2.963 | 1.341 | 1.343 | 1.345 |
| clk | u_output.g_lane\[0\].u_port_gate.u_cell | 32 | 2362, 1092 | 16 | 2 | 2.777 | 1.273 | 3.086 | 3.089 | 3.092 | 1.406 | 1.409 | 1.411 |
| clk | u_estimator.u_integrator.g_band\[3\].g_beat\[2\].u_gate.u_cell | 16 | 2272, 299 | 15 | 2 | 2.774 | 1.263 | 3.089 | 3.093 | 3.097 | 1.399 | 1.400 | 1.402 |
| clk | u_estimator.u_integrator.g_select\[1\].u_select_gate.u_cell | 8 | 2254, 507 | 16 | 2 | 2.825 | 1.283 | 3.105 | 3.106 | 3.107 | 1.403 | 1.403 | 1.404 |
| clk | u_estimator.u_integrator.g_select\[0\].u_select_gate.u_cell | 8 | 2205, 680 | 16 | 2 | 2.840 | 1.289 | 3.107 | 3.108 | 3.108 | 1.403 | 1.404 | 1.404 |
| clk | u_estimator.u_integrator.g_select\[2\].u_select_gate.u_cell | 8 | 2332, 465 | 16 | 2 | 2.841 | 1.289 | 3.111 | 3.111 | 3.111 | 1.404 | 1.405 | 1.405 |
| clk | u_estimator.u_integrator.g_select\[3\].u_select_gate.u_cell | 8 | 2303, 688 | 16 | 2 | 2.840 | 1.289 | 3.112 | 3.113 | 3.113 | 1.406 | 1.406 | 1.406 |
| clk | u_estimator.u_integrator.g_band\[3\].g_beat\[0\].u_gate.u_cell | 16 | 2251, 310 | 15 | 2 | 2.777 | 1.263 | 3.111 | 3.117 | 3.124 | 1.406 | 1.408 | 1.411 |
| clk | u_estimator.u_integrator.g_band\[0\].g_beat\[0\].u_gate.u_cell | 16 | 2266, 302 | 15 | 2 | 2.778 | 1.264 | 3.114 | 3.118 | 3.122 | 1.403 | 1.407 | 1.411 |
| clk | u_estimator.u_integrator.g_band\[1\].g_beat\[0\].u_gate.u_cell | 16 | 2269, 306 | 15 | 2 | 2.780 | 1.264 | 3.117 | 3.118 | 3.119 | 1.406 | 1.407 | 1.408 |
| clk | u_estimator.u_integrator.g_band\[2\].g_beat\[3\].u_gate.u_cell | 16 | 2270, 295 | 15 | 2 | 2.787 | 1.267 | 3.110 | 3.118 | 3.126 | 1.403 | 1.408 | 1.413 |
| clk | u_estimator.u_integrator.g_select\[4\].u_select_gate.u_cell | 8 | 2334, 696 | 16 | 2 | 2.840 | 1.290 | 3.122 | 3.123 | 3.126 | 1.409 | 1.411 | 1.413 |
| clk | u_estimator.u_integrator.u_sub_gate.u_cell | 16 | 2266, 325 | 16 | 2 | 2.846 | 1.292 | 3.133 | 3.136 | 3.138 | 1.415 | 1.416 | 1.418 |
| clk | u_output.g_lane\[1\].u_port_gate.u_cell | 32 | 2362, 1984 | 12 | 2 | 2.825 | 1.286 | 3.132 | 3.138 | 3.141 | 1.418 | 1.423 | 1.426 |
| clk | u_estimator.u_integrator.g_band\[2\].g_beat\[0\].u_gate.u_cell | 16 | 2277, 302 | 15 | 2 | 2.789 | 1.267 | 3.132 | 3.141 | 3.147 | 1.408 | 1.415 | 1.419 |
| clk | u_output.g_lane\[0\].u_sample_gate.u_cell | 32 | 2222, 1036 | 16 | 2 | 2.817 | 1.284 | 3.141 | 3.144 | 3.149 | 1.425 | 1.427 | 1.428 |
| clk | u_estimator.u_integrator.g_band\[1\].g_beat\[3\].u_gate.u_cell | 16 | 2282, 253 | 16 | 2 | 2.817 | 1.286 | 3.144 | 3.145 | 3.146 | 1.424 | 1.425 | 1.426 |
| clk | u_estimator.u_integrator.g_band\[1\].g_beat\[1\].u_gate.u_cell | 16 | 2274, 242 | 16 | 2 | 2.821 | 1.287 | 3.145 | 3.149 | 3.156 | 1.424 | 1.426 | 1.429 |
| clk | u_reg_file.g_carrier\[3\].u_req_gain.u_clock_gate.u_cell | 12 | 1076, 253 | 18 | 2 | 2.822 | 1.261 | 3.149 | 3.152 | 3.156 | 1.399 | 1.401 | 1.403 |
| clk | u_reg_file.g_carrier\[0\].u_req_gain.u_clock_gate.u_cell | 12 | 1082, 234 | 18 | 2 | 2.828 | 1.265 | 3.152 | 3.155 | 3.158 | 1.402 | 1.404 | 1.407 |
| clk | u_estimator.u_integrator.g_band\[2\].g_beat\[1\].u_gate.u_cell | 16 | 2274, 287 | 16 | 2 | 2.827 | 1.288 | 3.149 | 3.157 | 3.164 | 1.423 | 1.428 | 1.432 |
| clk | u_estimator.u_integrator.g_band\[3\].g_beat\[1\].u_gate.u_cell | 16 | 2275, 291 | 16 | 2 | 2.828 | 1.288 | 3.152 | 3.157 | 3.160 | 1.423 | 1.427 | 1.431 |
| clk | u_output.g_lane\[1\].u_sample_gate.u_cell | 32 | 2187, 1924 | 12 | 2 | 2.835 | 1.290 | 3.154 | 3.158 | 3.161 | 1.427 | 1.432 | 1.434 |
| clk | u_estimator.u_integrator.g_band\[0\].g_beat\[3\].u_gate.u_cell | 16 | 2265, 249 | 16 | 2 | 2.826 | 1.288 | 3.157 | 3.162 | 3.167 | 1.427 | 1.430 | 1.433 |
| clk | u_estimator.u_integrator.g_band\[0\].g_beat\[2\].u_gate.u_cell | 16 | 2269, 265 | 16 | 2 | 2.825 | 1.288 | 3.158 | 3.163 | 3.169 | 1.429 | 1.432 | 1.434 |
| clk | u_estimator.u_sums.g_accumulator\[13\].u_gate.u_cell | 46 | 2232, 1153 | 11 | 5/6/7 | 2.220 | 1.035 | 3.105 | 3.164 | 3.287 | 1.398 | 1.436 | 1.476 |
| clk | u_estimator.u_integrator.g_band\[0\].g_beat\[1\].u_gate.u_cell | 16 | 2267, 246 | 16 | 2 | 2.826 | 1.288 | 3.158 | 3.165 | 3.173 | 1.426 | 1.433 | 1.438 |
| clk | u_reg_file.g_carrier\[4\].u_req_gain.u_clock_gate.u_cell | 12 | 1085, 280 | 18 | 2 | 2.828 | 1.266 | 3.160 | 3.165 | 3.170 | 1.407 | 1.408 | 1.410 |
| clk | u_estimator.u_integrator.g_band\[1\].g_beat\[2\].u_gate.u_cell | 16 | 2275, 261 | 16 | 2 | 2.833 | 1.290 | 3.161 | 3.167 | 3.173 | 1.430 | 1.434 | 1.437 |
| clk | u_estimator.u_gain_gate.u_cell | 20 | 2142, 159 | 18 | 2 | 2.864 | 1.276 | 3.164 | 3.168 | 3.172 | 1.406 | 1.410 | 1.412 |
| clk | u_estimator.u_integrator.u_word_gate.u_cell | 32 | 2202, 692 | 16 | 2 | 2.843 | 1.289 | 3.161 | 3.168 | 3.171 | 1.425 | 1.432 | 1.435 |
| clk | u_estimator.u_sums.g_running\[13\].u_res_gate.u_cell | 12 | 803, 144 | 18 | 2 | 2.875 | 1.283 | 3.167 | 3.169 | 3.171 | 1.409 | 1.410 | 1.411 |
| clk | u_reg_file.g_carrier\[14\].u_req_gain.u_clock_gate.u_cell | 12 | 1095, 242 | 18 | 2 | 2.835 | 1.268 | 3.164 | 3.169 | 3.175 | 1.409 | 1.411 | 1.413 |
| clk | u_reg_file.g_carrier\[9\].u_req_gain.u_clock_gate.u_cell | 12 | 1100, 219 | 18 | 2 | 2.839 | 1.271 | 3.168 | 3.169 | 3.171 | 1.411 | 1.413 | 1.416 |
| clk | u_estimator.u_integrator.g_band\[2\].g_beat\[2\].u_gate.u_cell | 16 | 2283, 276 | 16 | 2 | 2.835 | 1.291 | 3.163 | 3.171 | 3.179 | 1.427 | 1.433 | 1.438 |
| clk | u_estimator.u_sums.g_running\[6\].u_res_gate.u_cell | 12 | 835, 189 | 18 | 2 | 2.876 | 1.284 | 3.171 | 3.172 | 3.174 | 1.410 | 1.411 | 1.412 |
| clk | u_estimator.u_limiter.g_carrier\[4\].u_linear_gate.u_cell | 27 | 1776, 144 | 17 | 2 | 2.791 | 1.245 | 3.164 | 3.174 | 3.187 | 1.405 | 1.413 | 1.422 |
| clk | u_reg_file.g_carrier\[8\].u_req_gain.u_clock_gate.u_cell | 12 | 1100, 227 | 18 | 2 | 2.841 | 1.272 | 3.173 | 3.174 | 3.176 | 1.412 | 1.415 | 1.418 |
| clk | u_reg_file.g_carrier\[13\].u_req_gain.u_clock_gate.u_cell | 12 | 1083, 284 | 18 | 2 | 2.835 | 1.268 | 3.171 | 3.175 | 3.178 | 1.410 | 1.413 | 1.415 |
| clk | u_estimator.u_sums.g_running\[12\].u_res_gate.u_cell | 12 | 801, 151 | 18 | 2 | 2.881 | 1.284 | 3.176 | 3.177 | 3.179 | 1.410 | 1.411 | 1.412 |
| clk | u_estimator.u_sums.g_accumulator\[2\].u_gate.u_cell | 46 | 2188, 1085 | 11 | 5/6/7 | 2.219 | 1.034 | 3.118 | 3.179 | 3.278 | 1.417 | 1.448 | 1.498 |
| clk | u_estimator.u_sums.g_running\[1\].u_res_gate.u_cell | 12 | 802, 219 | 18 | 2 | 2.880 | 1.284 | 3.176 | 3.179 | 3.182 | 1.412 | 1.413 | 1.414 |
| clk | u_estimator.u_sums.u_snapshot_gate.u_cell | 400 | 931, 219 | 16 | 3 | 2.597 | 1.170 | 3.157 | 3.179 | 3.196 | 1.409 | 1.433 | 1.451 |
| clk | u_estimator.u_integrator.u_u3_gate.u_cell | 58 | 2212, 1021 | 16 | 2 | 2.803 | 1.280 | 3.170 | 3.180 | 3.187 | 1.443 | 1.453 | 1.461 |
| clk | u_estimator.u_sums.g_running\[10\].u_res_gate.u_cell | 12 | 822, 170 | 18 | 2 | 2.879 | 1.284 | 3.181 | 3.181 | 3.182 | 1.413 | 1.415 | 1.417 |
| clk | u_estimator.u_sums.g_running\[7\].u_res_gate.u_cell | 12 | 801, 215 | 18 | 2 | 2.883 | 1.284 | 3.180 | 3.182 | 3.184 | 1.413 | 1.414 | 1.415 |
| clk | u_estimator.u_limiter.g_carrier\[11\].u_linear_gate.u_cell | 27 | 1776, 121 | 17 | 2 | 2.791 | 1.245 | 3.171 | 3.184 | 3.202 | 1.406 | 1.418 | 1.433 |
| clk | u_estimator.u_sums.g_running\[8\].u_out_gate.u_cell | 13 | 773, 223 | 18 | 2 | 2.882 | 1.287 | 3.181 | 3.184 | 3.187 | 1.414 | 1.416 | 1.417 |
| clk | u_estimator.u_sums.g_running\[9\].u_out_gate.u_cell | 13 | 770, 227 | 18 | 2 | 2.883 | 1.288 | 3.182 | 3.184 | 3.186 | 1.415 | 1.416 | 1.418 |
| clk | u_estimator.u_limiter.g_carrier\[12\].u_linear_gate.u_cell | 27 | 1778, 125 | 17 | 2 | 2.807 | 1.250 | 3.173 | 3.185 | 3.194 | 1.403 | 1.412 | 1.419 |
| clk | u_estimator.u_sums.g_running\[14\].u_out_gate.u_cell | 13 | 781, 227 | 18 | 2 | 2.885 | 1.288 | 3.181 | 3.186 | 3.191 | 1.415 | 1.417 | 1.419 |
| clk | u_estimator.u_sums.g_running\[11\].u_res_gate.u_cell | 12 | 802, 170 | 18 | 2 | 2.883 | 1.283 | 3.187 | 3.187 | 3.187 | 1.414 | 1.415 | 1.415 |
| clk | u_reg_file.g_carrier\[2\].u_req_gain.u_clock_gate.u_cell | 12 | 1101, 276 | 18 | 2 | 2.862 | 1.278 | 3.185 | 3.187 | 3.189 | 1.416 | 1.418 | 1.420 |
| clk | u_estimator.u_limiter.g_carrier\[9\].u_linear_gate.u_cell | 27 | 1774, 129 | 17 | 2 | 2.797 | 1.248 | 3.182 | 3.188 | 3.197 | 1.410 | 1.415 | 1.423 |
| clk | u_reg_file.g_carrier\[11\].u_req_gain.u_clock_gate.u_cell | 12 | 1091, 257 | 18 | 2 | 2.846 | 1.271 | 3.185 | 3.188 | 3.190 | 1.414 | 1.417 | 1.420 |
| clk | u_estimator.u_sums.g_accumulator\[24\].u_gate.u_cell | 46 | 2188, 1119 | 11 | 5/6/7 | 2.227 | 1.042 | 3.149 | 3.189 | 3.237 | 1.433 | 1.457 | 1.490 |
| clk | u_estimator.u_sums.g_running\[1\].u_out_gate.u_cell | 13 | 762, 178 | 18 | 2 | 2.880 | 1.282 | 3.182 | 3.189 | 3.195 | 1.413 | 1.417 | 1.419 |
| clk | u_estimator.u_sums.g_running\[2\].u_out_gate.u_cell | 13 | 766, 200 | 18 | 2 | 2.883 | 1.288 | 3.186 | 3.189 | 3.193 | 1.418 | 1.419 | 1.420 |
| clk | u_estimator.u_sums.g_running\[0\].u_res_gate.u_cell | 12 | 793, 212 | 18 | 2 | 2.885 | 1.288 | 3.190 | 3.191 | 3.192 | 1.417 | 1.419 | 1.420 |
| clk | u_estimator.u_sums.g_running\[7\].u_out_gate.u_cell | 13 | 778, 178 | 18 | 2 | 2.887 | 1.285 | 3.189 | 3.191 | 3.193 | 1.415 | 1.416 | 1.416 |
| clk | u_estimator.u_integrator.u_u2_gate.u_cell | 90 | 2300, 442 | 12 | 5 | 2.404 | 1.106 | 3.158 | 3.192 | 3.243 | 1.424 | 1.437 | 1.468 |
| clk | u_estimator.u_sums.g_running\[2\].u_res_gate.u_cell | 12 | 798, 204 | 18 | 2 | 2.888 | 1.288 | 3.191 | 3.192 | 3.194 | 1.418 | 1.418 | 1.419 |
| clk | u_estimator.u_sums.g_running\[10\].u_out_gate.u_cell | 13 | 766, 219 | 18 | 2 | 2.885 | 1.288 | 3.189 | 3.193 | 3.197 | 1.417 | 1.419 | 1.423 |
| clk | u_estimator.u_sums.g_running\[3\].u_out_gate.u_cell | 13 | 770, 178 | 18 | 2 | 2.878 | 1.282 | 3.192 | 3.193 | 3.194 | 1.417 | 1.418 | 1.419 |
| clk | u_reg_file.g_carrier\[1\].u_req_gain.u_clock_gate.u_cell | 12 | 1082, 291 | 18 | 2 | 2.843 | 1.270 | 3.191 | 3.193 | 3.195 | 1.422 | 1.423 | 1.425 |
| clk | u_estimator.u_limiter.g_carrier\[10\].u_linear_gate.u_cell | 27 | 1780, 106 | 17 | 2 | 2.802 | 1.248 | 3.181 | 3.194 | 3.205 | 1.408 | 1.420 | 1.428 |
| clk | u_estimator.u_sums.g_running\[5\].u_out_gate.u_cell | 13 | 788, 166 | 18 | 2 | 2.886 | 1.284 | 3.192 | 3.194 | 3.197 | 1.415 | 1.416 | 1.418 |
| clk | u_estimator.u_limiter.g_carrier\[13\].u_linear_gate.u_cell | 27 | 1771, 132 | 17 | 2 | 2.818 | 1.252 | 3.183 | 3.195 | 3.210 | 1.405 | 1.417 | 1.429 |
| clk | u_estimator.u_limiter.g_carrier\[15\].u_linear_gate.u_cell | 27 | 1768, 144 | 17 | 2 | 2.823 | 1.254 | 3.192 | 3.195 | 3.200 | 1.410 | 1.414 | 1.418 |
| clk | u_estimator.u_sums.g_running\[11\].u_out_gate.u_cell | 13 | 778, 208 | 18 | 2 | 2.882 | 1.285 | 3.192 | 3.195 | 3.199 | 1.416 | 1.419 | 1.421 |
| clk | u_reg_file.u_rdata.u_clock_gate.u_cell | 32 | 1292, 144 | 18 | 2 | 2.842 | 1.271 | 3.189 | 3.195 | 3.198 | 1.419 | 1.423 | 1.426 |
| clk | u_estimator.u_sums.g_running\[8\].u_res_gate.u_cell | 12 | 798, 159 | 18 | 2 | 2.884 | 1.283 | 3.194 | 3.196 | 3.197 | 1.417 | 1.418 | 1.419 |
| clk | u_reg_file.g_band\[3\].u_carrier_map.u_clock_gate.u_cell | 32 | 1611, 268 | 17 | 2 | 2.821 | 1.253 | 3.186 | 3.196 | 3.203 | 1.406 | 1.416 | 1.423 |
| clk | u_estimator.u_sums.g_running\[9\].u_res_gate.u_cell | 12 | 806, 155 | 18 | 2 | 2.887 | 1.286 | 3.195 | 3.197 | 3.198 | 1.418 | 1.420 | 1.421 |
| clk | u_reg_file.g_carrier\[10\].u_req_gain.u_clock_gate.u_cell | 12 | 1094, 238 | 18 | 2 | 2.847 | 1.273 | 3.195 | 3.198 | 3.200 | 1.420 | 1.421 | 1.423 |
| clk | u_estimator.u_sums.g_running\[4\].u_res_gate.u_cell | 12 | 831, 185 | 18 | 2 | 2.893 | 1.289 | 3.197 | 3.199 | 3.201 | 1.418 | 1.420 | 1.421 |
| clk | u_estimator.u_sums.g_running\[15\].u_out_gate.u_cell | 13 | 773, 215 | 18 | 2 | 2.894 | 1.291 | 3.198 | 3.200 | 3.202 | 1.420 | 1.421 | 1.421 |
| clk | u_estimator.u_sums.g_running\[3\].u_res_gate.u_cell | 12 | 805, 200 | 18 | 2 | 2.891 | 1.288 | 3.198 | 3.200 | 3.202 | 1.420 | 1.420 | 1.421 |
| clk | u_reg_file.g_carrier\[12\].u_req_gain.u_clock_gate.u_cell | 12 | 1099, 257 | 18 | 2 | 2.856 | 1.276 | 3.193 | 3.201 | 3.208 | 1.420 | 1.423 | 1.425 |
| clk | u_estimator.u_limiter.g_carrier\[5\].u_linear_gate.u_cell | 27 | 1765, 136 | 17 | 2 | 2.821 | 1.253 | 3.189 | 3.202 | 3.219 | 1.408 | 1.419 | 1.432 |
| clk | u_estimator.u_sums.g_running\[13\].u_out_gate.u_cell | 13 | 774, 197 | 18 | 2 | 2.890 | 1.290 | 3.202 | 3.203 | 3.204 | 1.423 | 1.424 | 1.425 |
| clk | u_estimator.u_sums.g_accumulator\[1\].u_gate.u_cell | 46 | 2187, 1123 | 11 | 5/6 | 2.232 | 1.044 | 3.146 | 3.204 | 3.270 | 1.423 | 1.456 | 1.490 |
| clk | u_estimator.u_sums.g_running\[14\].u_res_gate.u_cell | 12 | 796, 166 | 18 | 2 | 2.892 | 1.287 | 3.203 | 3.204 | 3.205 | 1.419 | 1.420 | 1.421 |
| clk | u_estimator.u_sums.g_accumulator\[18\].u_gate.u_cell | 46 | 2187, 1096 | 11 | 5/6/7 | 2.215 | 1.033 | 3.128 | 3.205 | 3.256 | 1.428 | 1.482 | 1.524 |
| clk | u_estimator.u_sums.g_running\[12\].u_out_gate.u_cell | 13 | 782, 197 | 18 | 2 | 2.892 | 1.290 | 3.203 | 3.205 | 3.206 | 1.424 | 1.425 | 1.426 |
| clk | u_estimator.u_sums.g_running\[15\].u_res_gate.u_cell | 12 | 794, 170 | 18 | 2 | 2.891 | 1.286 | 3.204 | 3.205 | 3.206 | 1.420 | 1.422 | 1.424 |
| clk | u_reg_file.g_carrier\[6\].u_req_gain.u_clock_gate.u_cell | 12 | 1107, 284 | 18 | 2 | 2.871 | 1.279 | 3.201 | 3.205 | 3.210 | 1.421 | 1.422 | 1.423 |
| clk | u_reg_file.g_carrier\[7\].u_req_gain.u_clock_gate.u_cell | 12 | 1093, 280 | 18 | 2 | 2.876 | 1.281 | 3.204 | 3.206 | 3.208 | 1.421 | 1.423 | 1.424 |
| clk | u_reg_file.u_out_floor.u_clock_gate.u_cell | 12 | 1214, 223 | 18 | 2 | 2.924 | 1.300 | 3.205 | 3.206 | 3.207 | 1.420 | 1.420 | 1.421 |
| clk | u_estimator.u_sums.g_accumulator\[26\].u_gate.u_cell | 46 | 2191, 1172 | 11 | 5/6/7 | 2.234 | 1.047 | 3.134 | 3.207 | 3.276 | 1.432 | 1.485 | 1.539 |
| clk | u_estimator.u_sums.g_running\[0\].u_out_gate.u_cell | 13 | 769, 185 | 18 | 2 | 2.888 | 1.285 | 3.204 | 3.207 | 3.208 | 1.421 | 1.422 | 1.423 |
| clk | u_estimator.u_limiter.g_carrier\[7\].u_linear_gate.u_cell | 27 | 1766, 147 | 17 | 2 | 2.822 | 1.254 | 3.191 | 3.208 | 3.227 | 1.407 | 1.422 | 1.436 |
| clk | u_reg_file.g_carrier\[15\].u_req_gain.u_clock_gate.u_cell | 12 | 1096, 272 | 18 | 2 | 2.869 | 1.280 | 3.202 | 3.208 | 3.214 | 1.423 | 1.424 | 1.425 |
| clk | u_reg_file.u_res_floor.u_clock_gate.u_cell | 12 | 1217, 249 | 18 | 2 | 2.921 | 1.298 | 3.206 | 3.208 | 3.210 | 1.419 | 1.421 | 1.421 |
| clk | u_estimator.u_limiter.g_carrier\[8\].u_linear_gate.u_cell | 27 | 1770, 125 | 17 | 2 | 2.812 | 1.251 | 3.200 | 3.209 | 3.214 | 1.415 | 1.421 | 1.427 |
| clk | u_estimator.u_integrator.u_late_gate.u_cell | 32 | 2260, 363 | 15 | 3 | 2.720 | 1.241 | 3.207 | 3.210 | 3.213 | 1.444 | 1.446 | 1.451 |
| clk | u_estimator.u_limiter.g_carrier\[2\].u_linear_gate.u_cell | 27 | 1772, 113 | 17 | 2 | 2.812 | 1.251 | 3.200 | 3.210 | 3.218 | 1.415 | 1.422 | 1.429 |
| clk | u_estimator.u_limiter.g_carrier\[8\].u_isolation_gate.u_cell | 13 | 1230, 136 | 18 | 2 | 2.894 | 1.291 | 3.206 | 3.210 | 3.214 | 1.423 | 1.425 | 1.428 |
| clk | u_estimator.u_limiter.g_carrier\[9\].u_state_gate.u_cell | 13 | 1259, 117 | 18 | 2 | 2.887 | 1.287 | 3.205 | 3.210 | 3.216 | 1.424 | 1.427 | 1.430 |
| clk | u_reg_file.g_band\[0\].u_carrier_map.u_clock_gate.u_cell | 32 | 1614, 249 | 17 | 2 | 2.838 | 1.258 | 3.204 | 3.210 | 3.216 | 1.414 | 1.421 | 1.428 |
| clk | u_estimator.u_limiter.g_carrier\[0\].u_isolation_gate.u_cell | 13 | 1207, 110 | 18 | 2 | 2.894 | 1.292 | 3.209 | 3.211 | 3.213 | 1.426 | 1.427 | 1.428 |
| clk | u_estimator.u_limiter.g_carrier\[12\].u_state_gate.u_cell | 13 | 1244, 159 | 18 | 2 | 2.887 | 1.286 | 3.207 | 3.211 | 3.214 | 1.423 | 1.426 | 1.427 |
| clk | u_estimator.u_limiter.g_carrier\[1\].u_linear_gate.u_cell | 27 | 1782, 98 | 17 | 2/3 | 2.790 | 1.244 | 3.172 | 3.212 | 3.331 | 1.406 | 1.424 | 1.467 |
| clk | u_estimator.u_limiter.g_carrier\[5\].u_isolation_gate.u_cell | 13 | 1225, 106 | 18 | 2 | 2.894 | 1.292 | 3.211 | 3.212 | 3.214 | 1.424 | 1.426 | 1.428 |
| clk | u_estimator.u_limiter.g_carrier\[2\].u_state_gate.u_cell | 13 | 1242, 121 | 18 | 2 | 2.889 | 1.289 | 3.204 | 3.213 | 3.221 | 1.423 | 1.427 | 1.431 |
| clk | u_estimator.u_sums.g_accumulator\[25\].u_gate.u_cell | 46 | 2230, 1142 | 11 | 5/6/7 | 2.225 | 1.036 | 3.143 | 3.214 | 3.255 | 1.441 | 1.482 | 1.522 |
| clk | u_reg_file.g_carrier\[5\].u_req_gain.u_clock_gate.u_cell | 12 | 1091, 291 | 18 | 2 | 2.874 | 1.280 | 3.210 | 3.214 | 3.217 | 1.424 | 1.425 | 1.427 |
| clk | u_estimator.u_sums.g_running\[5\].u_res_gate.u_cell | 12 | 807, 181 | 18 | 2 | 2.897 | 1.290 | 3.214 | 3.215 | 3.216 | 1.424 | 1.425 | 1.426 |
| clk | u_estimator.u_sums.g_running\[6\].u_out_gate.u_cell | 13 | 774, 189 | 18 | 2 | 2.900 | 1.290 | 3.211 | 3.215 | 3.217 | 1.422 | 1.424 | 1.424 |
| clk | u_estimator.u_sums.g_accumulator\[11\].u_gate.u_cell | 46 | 2188, 1164 | 11 | 5/6/7 | 2.234 | 1.047 | 3.157 | 3.216 | 3.275 | 1.447 | 1.483 | 1.524 |
| clk | u_estimator.u_sums.g_running\[4\].u_out_gate.u_cell | 13 | 766, 197 | 18 | 2 | 2.900 | 1.292 | 3.211 | 3.216 | 3.220 | 1.425 | 1.428 | 1.430 |
| clk | u_estimator.u_limiter.g_carrier\[15\].u_isolation_gate.u_cell | 13 | 1206, 140 | 18 | 2 | 2.898 | 1.292 | 3.211 | 3.217 | 3.222 | 1.424 | 1.428 | 1.431 |
| clk | u_estimator.u_limiter.g_carrier\[4\].u_isolation_gate.u_cell | 13 | 1233, 106 | 18 | 2 | 2.897 | 1.293 | 3.216 | 3.217 | 3.218 | 1.427 | 1.429 | 1.430 |
| clk | u_estimator.u_sums.g_accumulator\[7\].u_gate.u_cell | 46 | 2196, 1074 | 11 | 5/6/7 | 2.216 | 1.034 | 3.132 | 3.217 | 3.274 | 1.434 | 1.485 | 1.530 |
| clk | u_sample_sequencer.u_empty_counter.u_clock_gate.u_cell | 16 | 1219, 344 | 18 | 2 | 2.923 | 1.300 | 3.215 | 3.217 | 3.218 | 1.425 | 1.427 | 1.428 |
| clk | u_estimator.u_limiter.g_carrier\[13\].u_isolation_gate.u_cell | 13 | 1208, 147 | 18 | 2 | 2.899 | 1.292 | 3.216 | 3.219 | 3.222 | 1.426 | 1.428 | 1.430 |
| clk | u_estimator.u_limiter.g_carrier\[11\].u_state_gate.u_cell | 13 | 1248, 170 | 18 | 2 | 2.897 | 1.288 | 3.214 | 3.220 | 3.224 | 1.423 | 1.426 | 1.428 |
| clk | u_estimator.u_sums.g_accumulator\[19\].u_gate.u_cell | 46 | 2189, 1077 | 11 | 5/6/7 | 2.217 | 1.034 | 3.171 | 3.220 | 3.299 | 1.458 | 1.491 | 1.526 |
| clk | u_estimator.u_sums.g_accumulator\[3\].u_gate.u_cell | 46 | 2204, 1066 | 11 | 5/6 | 2.236 | 1.040 | 3.172 | 3.220 | 3.295 | 1.438 | 1.479 | 1.535 |
| clk | u_estimator.u_limiter.g_carrier\[6\].u_state_gate.u_cell | 13 | 1232, 98 | 18 | 2 | 2.899 | 1.294 | 3.212 | 3.221 | 3.230 | 1.427 | 1.432 | 1.436 |
| clk | u_sample_sequencer.u_dropped_counter.u_clock_gate.u_cell | 16 | 1196, 321 | 18 | 2 | 2.922 | 1.300 | 3.220 | 3.222 | 3.224 | 1.428 | 1.429 | 1.430 |
| clk | u_estimator.u_limiter.g_carrier\[4\].u_state_gate.u_cell | 13 | 1234, 94 | 18 | 2 | 2.902 | 1.295 | 3.216 | 3.223 | 3.230 | 1.429 | 1.432 | 1.435 |
| clk | u_estimator.u_limiter.g_carrier\[3\].u_linear_gate.u_cell | 27 | 1778, 102 | 17 | 2/3 | 2.792 | 1.245 | 3.152 | 3.225 | 3.310 | 1.401 | 1.430 | 1.465 |
| clk | u_estimator.u_sums.g_accumulator\[30\].u_gate.u_cell | 46 | 2199, 1108 | 11 | 5/6/7 | 2.236 | 1.044 | 3.174 | 3.225 | 3.293 | 1.452 | 1.489 | 1.543 |
| clk | u_estimator.u_limiter.g_carrier\[7\].u_state_gate.u_cell | 13 | 1236, 125 | 18 | 2 | 2.904 | 1.294 | 3.222 | 3.228 | 3.236 | 1.430 | 1.434 | 1.438 |
| clk | u_estimator.u_limiter.g_carrier\[14\].u_isolation_gate.u_cell | 13 | 1223, 132 | 18 | 2 | 2.902 | 1.293 | 3.225 | 3.229 | 3.233 | 1.429 | 1.432 | 1.435 |
| clk | u_estimator.u_sums.g_accumulator\[16\].u_gate.u_cell | 46 | 2204, 1160 | 11 | 5/6/7 | 2.220 | 1.040 | 3.145 | 3.229 | 3.312 | 1.449 | 1.499 | 1.560 |
| clk | u_reg_file.g_band\[2\].u_band_cfg.u_clock_gate.u_cell | 10 | 1553, 178 | 18 | 2 | 2.930 | 1.303 | 3.229 | 3.230 | 3.231 | 1.432 | 1.433 | 1.434 |
| clk | none | 1503 |  | 15/16/17/20/22/23 | 0 | - | - | 2.891 | 3.231 | 3.387 | 1.308 | 1.436 | 1.490 |
| clk | u_estimator.u_integrator.u_out_gate.u_cell | 32 | 2189, 563 | 15 | 2 | 2.774 | 1.256 | 3.214 | 3.232 | 3.263 | 1.471 | 1.482 | 1.495 |
| clk | u_estimator.u_sums.g_accumulator\[8\].u_gate.u_cell | 46 | 2195, 1104 | 11 | 5/6/7 | 2.229 | 1.043 | 3.158 | 3.232 | 3.309 | 1.453 | 1.500 | 1.554 |
| clk | u_reg_file.g_band\[0\].u_band_cfg.u_clock_gate.u_cell | 10 | 1559, 227 | 18 | 2 | 2.930 | 1.304 | 3.229 | 3.232 | 3.234 | 1.432 | 1.433 | 1.434 |
| clk | u_estimator.u_limiter.g_carrier\[0\].u_state_gate.u_cell | 13 | 1241, 91 | 18 | 2 | 2.909 | 1.297 | 3.228 | 3.233 | 3.237 | 1.433 | 1.436 | 1.439 |
| clk | u_estimator.u_limiter.g_carrier\[11\].u_isolation_gate.u_cell | 13 | 1216, 163 | 18 | 2 | 2.909 | 1.295 | 3.228 | 3.233 | 3.238 | 1.429 | 1.433 | 1.435 |
| clk | u_estimator.u_sums.g_accumulator\[21\].u_gate.u_cell | 46 | 2190, 1126 | 11 | 5/6/7 | 2.231 | 1.042 | 3.143 | 3.233 | 3.296 | 1.444 | 1.486 | 1.528 |
| clk | u_estimator.u_integrator.g_band\[3\].g_beat\[3\].u_gate.u_cell | 16 | 2294, 310 | 15 | 3 | 2.768 | 1.259 | 3.229 | 3.234 | 3.242 | 1.452 | 1.456 | 1.460 |
| clk | u_estimator.u_limiter.g_carrier\[12\].u_isolation_gate.u_cell | 13 | 1224, 151 | 18 | 2 | 2.922 | 1.301 | 3.232 | 3.236 | 3.239 | 1.432 | 1.435 | 1.437 |
| clk | u_estimator.u_sums.u_close_gate.u_cell | 20 | 2176, 215 | 17 | 2 | 2.750 | 1.228 | 3.196 | 3.236 | 3.248 | 1.428 | 1.473 | 1.488 |
| clk | u_estimator.u_sums.g_accumulator\[15\].u_gate.u_cell | 46 | 2232, 1157 | 11 | 5/6 | 2.236 | 1.043 | 3.173 | 3.236 | 3.305 | 1.435 | 1.498 | 1.553 |
| clk | u_estimator.u_limiter.g_carrier\[5\].u_state_gate.u_cell | 13 | 1242, 94 | 18 | 2 | 2.914 | 1.299 | 3.230 | 3.237 | 3.243 | 1.433 | 1.436 | 1.439 |
| clk | u_estimator.u_limiter.g_carrier\[14\].u_state_gate.u_cell | 13 | 1240, 151 | 18 | 2 | 2.927 | 1.303 | 3.235 | 3.241 | 3.247 | 1.434 | 1.437 | 1.440 |
| clk | u_estimator.u_sums.g_accumulator\[29\].u_gate.u_cell | 46 | 2222, 1142 | 11 | 5/6/7 | 2.249 | 1.049 | 3.148 | 3.241 | 3.291 | 1.435 | 1.493 | 1.541 |
| clk | u_reg_file.g_band\[1\].u_band_cfg.u_clock_gate.u_cell | 10 | 1556, 121 | 18 | 2 | 2.938 | 1.307 | 3.238 | 3.241 | 3.245 | 1.434 | 1.437 | 1.439 |
| clk | u_estimator.u_limiter.g_carrier\[6\].u_isolation_gate.u_cell | 13 | 1199, 110 | 18 | 2 | 2.910 | 1.296 | 3.240 | 3.242 | 3.244 | 1.436 | 1.438 | 1.440 |
| clk | u_estimator.u_limiter.g_carrier\[1\].u_state_gate.u_cell | 13 | 1238, 117 | 18 | 2 | 2.913 | 1.296 | 3.239 | 3.243 | 3.247 | 1.436 | 1.438 | 1.440 |
| clk | u_estimator.u_sums.g_accumulator\[10\].u_gate.u_cell | 46 | 2221, 1168 | 11 | 5/6/7 | 2.241 | 1.045 | 3.193 | 3.243 | 3.277 | 1.448 | 1.489 | 1.515 |
| clk | u_estimator.u_sums.g_accumulator\[27\].u_gate.u_cell | 46 | 2190, 1142 | 11 | 5/6/7 | 2.234 | 1.045 | 3.158 | 3.245 | 3.334 | 1.442 | 1.494 | 1.559 |
| clk | u_estimator.u_sums.g_accumulator\[31\].u_gate.u_cell | 46 | 2196, 1194 | 11 | 5/6/7 | 2.252 | 1.052 | 3.190 | 3.248 | 3.301 | 1.459 | 1.499 | 1.544 |
| clk | u_estimator.u_sums.g_accumulator\[6\].u_gate.u_cell | 46 | 2191, 1115 | 11 | 5/6/7 | 2.230 | 1.041 | 3.170 | 3.248 | 3.287 | 1.459 | 1.502 | 1.543 |
| clk | u_sample_sequencer.u_relock_counter.u_clock_gate.u_cell | 16 | 1241, 265 | 18 | 2 | 2.951 | 1.309 | 3.247 | 3.248 | 3.248 | 1.437 | 1.437 | 1.438 |
| clk | u_estimator.u_limiter.g_carrier\[14\].u_linear_gate.u_cell | 27 | 1772, 117 | 17 | 2/3 | 2.801 | 1.248 | 3.169 | 3.249 | 3.336 | 1.408 | 1.439 | 1.474 |
| clk | u_estimator.u_sums.g_accumulator\[5\].u_gate.u_cell | 46 | 2195, 1111 | 11 | 5/6 | 2.250 | 1.049 | 3.208 | 3.249 | 3.325 | 1.446 | 1.492 | 1.548 |
| clk | u_estimator.u_sums.u_previous_gate.u_cell | 46 | 2213, 1028 | 13 | 4/5 | 2.472 | 1.142 | 3.156 | 3.249 | 3.291 | 1.432 | 1.489 | 1.521 |
| clk | u_estimator.u_sums.u_sum_gate.u_cell | 51 | 2188, 575 | 13 | 3/4 | 2.522 | 1.155 | 3.119 | 3.250 | 3.296 | 1.402 | 1.486 | 1.512 |
| clk | u_reg_file.u_rd_addr.u_clock_gate.u_cell | 7 | 1447, 174 | 19 | 2 | 2.948 | 1.316 | 3.250 | 3.250 | 3.251 | 1.444 | 1.445 | 1.446 |
| clk | u_estimator.u_limiter.g_carrier\[6\].u_linear_gate.u_cell | 27 | 1776, 110 | 17 | 2/3 | 2.794 | 1.245 | 3.174 | 3.252 | 3.333 | 1.412 | 1.441 | 1.472 |
| clk | u_reg_file.g_band\[3\].u_band_cfg.u_clock_gate.u_cell | 10 | 1558, 257 | 18 | 2 | 2.943 | 1.307 | 3.251 | 3.253 | 3.255 | 1.439 | 1.440 | 1.440 |
| clk | u_estimator.u_sums.g_accumulator\[22\].u_gate.u_cell | 46 | 2222, 1126 | 11 | 5/6/7 | 2.211 | 1.032 | 3.213 | 3.254 | 3.287 | 1.454 | 1.503 | 1.540 |
| clk | u_estimator.u_sums.g_accumulator\[12\].u_gate.u_cell | 46 | 2191, 1108 | 11 | 5/6/7 | 2.230 | 1.041 | 3.184 | 3.256 | 3.326 | 1.465 | 1.514 | 1.569 |
| clk | u_estimator.u_integrator.u_memory_gate.u_cell | 64 | 1805, 276 | 17 | 3 | 2.724 | 1.212 | 3.238 | 3.258 | 3.291 | 1.421 | 1.442 | 1.473 |
| clk | u_estimator.u_sums.g_accumulator\[9\].u_gate.u_cell | 46 | 2196, 1119 | 11 | 5/6 | 2.261 | 1.055 | 3.163 | 3.258 | 3.315 | 1.419 | 1.492 | 1.536 |
| clk | u_reg_file.u_step.u_clock_gate.u_cell | 8 | 1303, 249 | 19 | 2 | 2.995 | 1.329 | 3.260 | 3.260 | 3.260 | 1.443 | 1.443 | 1.443 |
| clk | u_estimator.u_sums.g_accumulator\[0\].u_gate.u_cell | 46 | 2187, 1168 | 11 | 5/6/7 | 2.232 | 1.046 | 3.178 | 3.267 | 3.340 | 1.464 | 1.524 | 1.582 |
| clk | u_estimator.u_sums.g_accumulator\[28\].u_gate.u_cell | 46 | 2204, 1074 | 11 | 5/6 | 2.236 | 1.039 | 3.163 | 3.270 | 3.352 | 1.426 | 1.520 | 1.580 |
| clk | u_reg_file.u_valid_frames.u_clock_gate.u_cell | 8 | 1269, 265 | 19 | 2 | 2.999 | 1.335 | 3.271 | 3.271 | 3.272 | 1.450 | 1.450 | 1.451 |
| clk | u_estimator.u_limiter.g_carrier\[15\].u_state_gate.u_cell | 13 | 1237, 147 | 18 | 2 | 2.951 | 1.309 | 3.263 | 3.272 | 3.280 | 1.442 | 1.447 | 1.452 |
| clk | u_estimator.u_limiter.g_carrier\[10\].u_state_gate.u_cell | 13 | 1245, 125 | 18 | 2 | 2.954 | 1.311 | 3.267 | 3.273 | 3.279 | 1.445 | 1.448 | 1.452 |
| clk | u_estimator.u_sums.g_accumulator\[4\].u_gate.u_cell | 46 | 2197, 1077 | 11 | 5/6 | 2.234 | 1.039 | 3.201 | 3.273 | 3.352 | 1.444 | 1.508 | 1.566 |
| clk | u_estimator.u_sums.g_accumulator\[17\].u_gate.u_cell | 46 | 2187, 1134 | 11 | 5/6/7 | 2.238 | 1.047 | 3.150 | 3.275 | 3.364 | 1.435 | 1.520 | 1.590 |
| clk | u_estimator.u_limiter.g_carrier\[13\].u_state_gate.u_cell | 13 | 1242, 136 | 18 | 2 | 2.958 | 1.312 | 3.268 | 3.276 | 3.284 | 1.444 | 1.448 | 1.454 |
| clk | u_estimator.u_limiter.g_carrier\[3\].u_state_gate.u_cell | 13 | 1238, 129 | 18 | 2 | 2.956 | 1.312 | 3.270 | 3.277 | 3.283 | 1.445 | 1.449 | 1.452 |
| clk | u_reg_file.u_margin.u_clock_gate.u_cell | 10 | 1273, 223 | 19 | 2 | 2.993 | 1.329 | 3.280 | 3.281 | 3.283 | 1.450 | 1.451 | 1.452 |
| clk | u_estimator.u_limiter.g_carrier\[8\].u_state_gate.u_cell | 13 | 1246, 129 | 18 | 2 | 2.957 | 1.313 | 3.278 | 3.282 | 3.285 | 1.449 | 1.451 | 1.452 |
| clk | u_reg_file.g_band\[1\].u_carrier_map.u_clock_gate.u_cell | 32 | 1608, 272 | 18 | 2 | 2.928 | 1.303 | 3.276 | 3.284 | 3.291 | 1.451 | 1.459 | 1.466 |
| clk | u_reg_file.g_band\[2\].u_carrier_map.u_clock_gate.u_cell | 32 | 1610, 257 | 18 | 2 | 2.927 | 1.302 | 3.276 | 3.286 | 3.299 | 1.450 | 1.459 | 1.468 |
| clk | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 46 | 2212, 1172 | 11 | 5/6/7 | 2.219 | 1.042 | 3.221 | 3.289 | 3.427 | 1.476 | 1.524 | 1.602 |
| clk | u_estimator.u_sums.g_accumulator\[23\].u_gate.u_cell | 46 | 2201, 1070 | 11 | 5/6/7 | 2.219 | 1.035 | 3.231 | 3.299 | 3.346 | 1.464 | 1.537 | 1.567 |
| clk | u_reg_file.u_start_gain.u_clock_gate.u_cell | 12 | 1305, 268 | 18 | 3 | 2.868 | 1.279 | 3.298 | 3.301 | 3.303 | 1.460 | 1.461 | 1.462 |
| clk | u_estimator.u_limiter.g_carrier\[0\].u_linear_gate.u_cell | 27 | 1804, 117 | 17 | 3 | 2.792 | 1.246 | 3.294 | 3.305 | 3.316 | 1.454 | 1.461 | 1.468 |
| clk | u_estimator.u_capture_gate.u_cell | 382 | 1433, 223 | 12 | 6/7 | 2.197 | 0.999 | 3.216 | 3.310 | 3.366 | 1.428 | 1.482 | 1.514 |
| clk | u_estimator.u_sums.g_accumulator\[20\].u_gate.u_cell | 46 | 2199, 1096 | 11 | 5/6/7 | 2.219 | 1.033 | 3.209 | 3.310 | 3.388 | 1.475 | 1.549 | 1.613 |
| clk | u_input.g_lane\[1\].u_window_gate.u_cell | 28 | 81, 1988 | 13 | 2 | 3.013 | 1.316 | 3.330 | 3.332 | 3.333 | 1.451 | 1.453 | 1.454 |
| clk | u_input.g_lane\[3\].u_window_gate.u_cell | 28 | 79, 3330 | 13 | 2 | 3.015 | 1.315 | 3.338 | 3.340 | 3.342 | 1.456 | 1.459 | 1.462 |
| clk | u_estimator.u_limiter.g_carrier\[7\].u_isolation_gate.u_cell | 13 | 1229, 113 | 18 | 2 | 3.033 | 1.333 | 3.344 | 3.345 | 3.346 | 1.466 | 1.467 | 1.468 |
| clk | u_input.g_lane\[2\].u_window_gate.u_cell | 28 | 77, 2544 | 13 | 2 | 3.033 | 1.321 | 3.342 | 3.346 | 3.349 | 1.454 | 1.458 | 1.461 |
| clk | u_input.g_lane\[0\].u_window_gate.u_cell | 28 | 80, 1017 | 13 | 2 | 3.032 | 1.324 | 3.340 | 3.348 | 3.353 | 1.454 | 1.461 | 1.465 |
| clk | u_estimator.u_limiter.g_carrier\[9\].u_isolation_gate.u_cell | 13 | 1230, 121 | 18 | 2 | 3.042 | 1.336 | 3.352 | 3.361 | 3.370 | 1.466 | 1.472 | 1.478 |
| clk | u_estimator.u_limiter.g_carrier\[3\].u_isolation_gate.u_cell | 13 | 1206, 129 | 18 | 2 | 3.045 | 1.338 | 3.365 | 3.367 | 3.368 | 1.473 | 1.474 | 1.475 |
| clk | u_estimator.u_limiter.g_carrier\[1\].u_isolation_gate.u_cell | 13 | 1201, 113 | 18 | 2 | 3.050 | 1.338 | 3.375 | 3.376 | 3.377 | 1.477 | 1.478 | 1.479 |
| clk | u_estimator.u_limiter.g_carrier\[10\].u_isolation_gate.u_cell | 13 | 1210, 121 | 18 | 2 | 3.052 | 1.339 | 3.373 | 3.380 | 3.386 | 1.474 | 1.478 | 1.482 |
| clk | u_estimator.u_limiter.g_carrier\[2\].u_isolation_gate.u_cell | 13 | 1209, 113 | 18 | 2 | 3.051 | 1.339 | 3.379 | 3.381 | 3.382 | 1.478 | 1.480 | 1.481 |

Registers by the second and third tree cells from the port (below the root buffer, latency buffers and pad cells left out), earliest mean first:

| Clock | Trunk | Third cell at (um) | Registers | Slow min | Slow mean | Slow max | Fast min | Fast mean | Fast max |
|---|---|---|---|---|---|---|---|---|---|
| reg_clk | clkreg_0_0 / clkreg_gates_0_0 | 1197, 49 | 73 | 1.085 | 1.115 | 1.175 | 0.460 | 0.485 | 0.528 |
| reg_clk | clkreg_0_0 / clkreg_registers_1_0 | 1199, 57 | 12 | 1.244 | 1.246 | 1.248 | 0.526 | 0.527 | 0.527 |
| clk | clktrunk_east_0 / clkeast | 2287, 2385 | 2780 | 2.891 | 3.185 | 3.427 | 1.308 | 1.458 | 1.613 |
| clk | clktrunk_south_0 / clktrunk_south_1 | 54, 1848 | 3488 | 3.149 | 3.235 | 3.386 | 1.399 | 1.439 | 1.514 |
| clk | clkwest / clkwest_low_wire_0 | 53, 2468 | 177 | 3.273 | 3.328 | 3.376 | 1.420 | 1.449 | 1.476 |
| clk | clkwest / clkwest_high_wire_0 | 54, 2431 | 194 | 3.335 | 3.353 | 3.387 | 1.454 | 1.462 | 1.473 |

Mean late latency at the slow corner on tiles of 547 um, north at the top, registers in parentheses:

| Clock | Tile from y (um) | x 0 | x 547 | x 1094 | x 1641 | x 2189 |
|---|---|---|---|---|---|---|
| clk | 3830 | - | - | - | - | 2.942 (12) |
| clk | 3283 | 3.341 (114) | - | - | 2.925 (4) | 2.945 (77) |
| clk | 2736 | - | - | - | 2.974 (1) | 2.972 (15) |
| clk | 2189 | 3.365 (84) | - | - | 3.165 (16) | 3.166 (227) |
| clk | 1641 | 3.356 (84) | - | - | 3.205 (57) | 3.240 (764) |
| clk | 1094 | 3.290 (7) | - | - | 3.183 (53) | 3.221 (604) |
| clk | 547 | 3.305 (81) | - | - | 3.169 (50) | 3.155 (316) |
| clk | 0 | 3.195 (72) | 3.214 (1295) | 3.263 (1186) | 3.232 (951) | 3.145 (569) |
| reg_clk | 3830 | - | - | - | - | - |
| reg_clk | 3283 | - | - | - | - | - |
| reg_clk | 2736 | - | - | - | - | - |
| reg_clk | 2189 | - | - | - | - | - |
| reg_clk | 1641 | - | - | - | - | - |
| reg_clk | 1094 | - | - | - | - | - |
| reg_clk | 547 | - | - | - | - | - |
| reg_clk | 0 | - | - | 1.133 (85) | - | - |

Earliest and latest five registers of each clock at the slow corner:

| Clock | Pin | Gate | Cells above gate | Cells below | Latency buffers | x (um) | y (um) | Slow late (ns) |
|---|---|---|---|---|---|---|---|---|
| clk | u_output.g_lane\[2\].valid_age\[1\]$_DFF_PN0_/CLK | none | 16 | 0 | 5 | 2204 | 2650 | 2.891 |
| clk | u_output.g_lane\[2\].valid_age\[0\]$_DFF_PN0_/CLK | none | 16 | 0 | 5 | 2187 | 2650 | 2.891 |
| clk | u_output.g_lane\[2\].valid_age\[2\]$_DFF_PN0_/CLK | none | 16 | 0 | 5 | 2213 | 2646 | 2.891 |
| clk | g_column\[2\].u_column_stage.est_data\[8\]$_DFF_P_/CLK | none | 16 | 0 | 5 | 2187 | 2672 | 2.891 |
| clk | u_output.g_lane\[2\].valid_age\[3\]$_DFF_PN0_/CLK | none | 16 | 0 | 5 | 2222 | 2642 | 2.892 |
| clk | u_estimator.u_sums.g_accumulator\[14\].value\[19\]$_DFF_P_/CLK | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 11 | 6 | 2 | 2274 | 2155 | 3.425 |
| clk | u_estimator.u_sums.g_accumulator\[14\].value\[1\]$_DFF_P_/CLK | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 11 | 6 | 2 | 2187 | 2075 | 3.425 |
| clk | u_estimator.u_sums.g_accumulator\[14\].value\[15\]$_DFF_P_/CLK | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 11 | 6 | 2 | 2308 | 2155 | 3.426 |
| clk | u_estimator.u_sums.g_accumulator\[14\].value\[28\]$_DFF_P_/CLK | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 11 | 6 | 2 | 2316 | 2045 | 3.426 |
| clk | u_estimator.u_sums.g_accumulator\[14\].value\[30\]$_DFF_P_/CLK | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 11 | 6 | 2 | 2344 | 2000 | 3.427 |
| reg_clk | u_reg_port.reg_rdata\[27\]$_DFF_PN0_/CLK | u_reg_port.u_rdata_gate.u_cell | 5 | 2 | 2 | 1220 | 53 | 1.085 |
| reg_clk | u_reg_port.reg_rdata\[2\]$_DFF_PN0_/CLK | u_reg_port.u_rdata_gate.u_cell | 5 | 2 | 2 | 1171 | 30 | 1.085 |
| reg_clk | u_reg_port.reg_rdata\[19\]$_DFF_PN0_/CLK | u_reg_port.u_rdata_gate.u_cell | 5 | 2 | 2 | 1176 | 91 | 1.085 |
| reg_clk | u_reg_port.reg_rdata\[24\]$_DFF_PN0_/CLK | u_reg_port.u_rdata_gate.u_cell | 5 | 2 | 2 | 1170 | 34 | 1.085 |
| reg_clk | u_reg_port.reg_rdata\[11\]$_DFF_PN0_/CLK | u_reg_port.u_rdata_gate.u_cell | 5 | 2 | 2 | 1188 | 83 | 1.085 |
| reg_clk | u_reg_port.settle\[1\]$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1183 | 45 | 1.247 |
| reg_clk | u_reg_port.u_core_reset_sync.rst_out_n$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1185 | 113 | 1.247 |
| reg_clk | u_reg_port.u_ack_sync.q$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1191 | 117 | 1.247 |
| reg_clk | u_reg_port.u_core_reset_sync.stage1$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1175 | 110 | 1.247 |
| reg_clk | u_reg_port.u_ack_sync.stage1$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1194 | 121 | 1.248 |

| Memory clock pin | Gate | Tree cells | Slow early | Slow late | Fast early | Fast late |
|---|---|---|---|---|---|---|
| u_estimator.u_integrator.u_ram.u_ram/A_CLK | none | 17 | 2.981 | 3.295 | 1.321 | 1.460 |

## Partition clock pins

The partition's insertion delay is its timing view's min and max clock tree path; its registers see the pin's arrival plus that delay.

| Pin | Corner | Early arrival (ns) | Late arrival (ns) | View insertion (ns) | Partition registers, late (ns) |
|---|---|---|---|---|---|
| u_band_a/clk | slow | 1.027 | 1.135 | 1.871 to 2.295 | 3.006 to 3.430 |
| u_band_a/clk | fast | 0.453 | 0.501 | 0.860 to 1.059 | 1.360 to 1.560 |
| u_band_b/clk | slow | 0.982 | 1.085 | 1.871 to 2.295 | 2.956 to 3.381 |
| u_band_b/clk | fast | 0.429 | 0.474 | 0.860 to 1.059 | 1.333 to 1.533 |
| u_band_c/clk | slow | 1.050 | 1.161 | 1.871 to 2.295 | 3.031 to 3.456 |
| u_band_c/clk | fast | 0.459 | 0.507 | 0.860 to 1.059 | 1.367 to 1.566 |
| u_band_d/clk | slow | 0.914 | 1.010 | 1.871 to 2.295 | 2.881 to 3.305 |
| u_band_d/clk | fast | 0.411 | 0.455 | 0.860 to 1.059 | 1.314 to 1.514 |

## Partition interfaces

Paths into a partition's data inputs and from its data outputs (scan ports left out), one a pin or endpoint. Setup is timed at the slow corner and hold at the fast one. The top side is the late clock arrival at the top's registers on those paths; the partition side is its clock pin's late arrival plus the view's insertion delay.

| Partition | Direction | Worst setup (ns) | Worst hold (ns) | Paths | Top registers | Top side slow (ns) | Partition side slow (ns) | Top side fast (ns) | Partition side fast (ns) |
|---|---|---|---|---|---|---|---|---|---|
| u_band_a | into | 2.899 | 0.320 | 60 | 61 | 3.103 to 3.342 | 3.006 to 3.430 | 1.407 to 1.450 | 1.360 to 1.560 |
| u_band_a | from | 4.384 | 0.178 | 58 | 57 | 3.082 to 3.208 | 3.006 to 3.430 | 1.398 to 1.451 | 1.360 to 1.560 |
| u_band_b | into | 2.102 | 0.369 | 60 | 61 | 3.103 to 3.376 | 2.956 to 3.381 | 1.407 to 1.489 | 1.333 to 1.533 |
| u_band_b | from | 4.646 | 0.165 | 58 | 57 | 3.111 to 3.370 | 2.956 to 3.381 | 1.409 to 1.490 | 1.333 to 1.533 |
| u_band_c | into | 1.498 | 0.285 | 60 | 61 | 2.903 to 3.386 | 3.031 to 3.456 | 1.316 to 1.473 | 1.367 to 1.566 |
| u_band_c | from | 2.978 | 0.259 | 58 | 57 | 2.891 to 3.200 | 3.031 to 3.456 | 1.311 to 1.437 | 1.367 to 1.566 |
| u_band_d | into | 0.729 | 0.583 | 60 | 61 | 2.901 to 3.346 | 2.881 to 3.305 | 1.308 to 1.462 | 1.314 to 1.514 |
| u_band_d | from | 2.939 | 0.310 | 58 | 57 | 2.922 to 3.091 | 2.881 to 3.305 | 1.322 to 1.410 | 1.314 to 1.514 |

## Tree cells

Cells reached from a clock port through clock nets. A dummy load is a cell on a clock net whose output is left open (the tree builder's clkload cells).

| Kind | Cells | Area (um2) | Masters |
|---|---|---|---|
| Clock buffers | 1531 | 69446 | sg13g2_buf_16 1531 |
| Clock gates | 196 | 6046 | sg13g2_slgcp_1 196 |
| Pad cells (clkpad_) | 967 | 8838 | sg13g2_dlygate4sd3_1 9, sg13g2_buf_2 958 |
| Antenna diodes on clock nets | 40 | 218 | sg13g2_antennanp 40 |

| Repair buffers | Cells | Area (um2) | Masters |
|---|---|---|---|
| ECO buffers (eco_drive_) | 76 | 1103 | sg13g2_buf_4 76 |
| ECO buffers (eco_load_) | 13 | 189 | sg13g2_buf_4 13 |
| Hold buffers added after the tree stage | 245 | 4001 | sg13g2_dlygate4sd3_1 245 |
| Hold buffers from the tree stage | 202 | 3299 | sg13g2_dlygate4sd3_1 202 |

## Clock power

Typical corner, sign-off's activity file build/signoff/retezat_sfc/activity/activity.tcl. Groups are report_power's; the tree's kinds sum instance_power over their cells, with the switching power of the nets that they drive.
The partitions count as macros through their timing views, which carry no power, so their own power is not in these figures.

| Group | Internal (mW) | Switching (mW) | Leakage (mW) | Total (mW) |
|---|---|---|---|---|
| Clock | 11.532 | 6.298 | 0.004 | 17.834 |
| Sequential | 15.985 | 1.157 | 0.009 | 17.150 |
| Combinational | 2.067 | 5.201 | 0.007 | 7.274 |
| Macro | 3.932 | 0.000 | 0.000 | 3.932 |
| Total | 33.514 | 12.655 | 0.020 | 46.190 |
| Clock buffers | 10.147 | 5.686 | 0.004 | 15.837 |
| Pad cells (clkpad_) | 0.881 | 0.555 | 0.000 | 1.436 |
| Clock gates | 0.504 | 0.057 | 0.000 | 0.561 |
