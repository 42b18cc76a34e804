# run flow-60, commit de2eb09: make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--record RUN=flow-60
# written by scripts/record_run.py from the build folder's reports

# Clock trees of retezat_sfc

Database build/retezat_sfc/6_final.odb, mode func. Parasitics: SPEF build/signoff/retezat_sfc/parasitics/{pvt}.spef at each corner (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C). Power: sign-off's activity file build/signoff/retezat_sfc/activity/activity.tcl.
Hold buffers are told apart by the tree stage's database build/retezat_sfc/5_cts.odb.
The report took 60 s.

## Register latency

Arrival of the rising clock edge at the register clock pins, derates included. Spread is the latest late arrival less the earliest early one, as in the layout figures; late spread and the percentiles use late arrivals only.
The memories' clock pins count among the registers, as all_registers returns them.

| Clock | Corner | Registers | Min early (ns) | Max late (ns) | Spread (ns) | Min late (ns) | Late spread (ns) | 1% | 5% | 50% | 95% | 99% | 1% to 99% (ns) |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| clk | slow | 6639 | 2.614 | 3.481 | 0.867 | 2.889 | 0.592 | 2.923 | 3.113 | 3.215 | 3.344 | 3.380 | 0.457 |
| clk | fast | 6639 | 1.183 | 1.639 | 0.456 | 1.307 | 0.331 | 1.328 | 1.407 | 1.440 | 1.524 | 1.571 | 0.243 |
| reg_clk | slow | 85 | 0.986 | 1.251 | 0.265 | 1.090 | 0.161 | 1.090 | 1.090 | 1.117 | 1.250 | 1.250 | 0.160 |
| reg_clk | fast | 85 | 0.418 | 0.528 | 0.110 | 0.462 | 0.066 | 0.462 | 0.463 | 0.475 | 0.527 | 0.527 | 0.065 |

Late arrivals in bins of 0.05 ns (lower edge, registers):

- clk at slow: 2.85 7, 2.90 131, 2.95 48, 3.05 95, 3.10 570, 3.15 1755, 3.20 1723, 3.25 1359, 3.30 690, 3.35 255, 3.45 6
- clk at fast: 1.30 186, 1.35 19, 1.40 3653, 1.45 2078, 1.50 572, 1.55 119, 1.60 12
- reg_clk at slow: 1.05 32, 1.10 20, 1.15 21, 1.20 6, 1.25 6
- reg_clk at fast: 0.45 52, 0.50 33

## Latency by branch

Tree cells are counted from the clock port to the register, the gate included; latency buffers are the tree builder's delaybuf_ cells and the top's clkpad_ cells on the way. Latencies are late arrivals.

| Clock | Gated | Tree cells | Latency buffers | Registers | Slow min | Slow mean | Slow max | Fast min | Fast mean | Fast max |
|---|---|---|---|---|---|---|---|---|---|---|
| clk | no | 15 | 4 | 44 | 3.116 | 3.125 | 3.131 | 1.409 | 1.416 | 1.421 |
| clk | no | 15 | 3 | 151 | 3.112 | 3.122 | 3.136 | 1.411 | 1.418 | 1.428 |
| clk | yes | 15 | 2 | 128 | 2.916 | 3.032 | 3.160 | 1.322 | 1.377 | 1.436 |
| clk | yes | 15 | 3 | 64 | 2.938 | 2.950 | 2.960 | 1.334 | 1.338 | 1.342 |
| clk | no | 16 | 5 | 123 | 2.889 | 3.045 | 3.126 | 1.310 | 1.385 | 1.417 |
| clk | no | 16 | 7 | 1 | 2.902 | 2.902 | 2.902 | 1.307 | 1.307 | 1.307 |
| clk | no | 16 | 6 | 58 | 2.926 | 3.245 | 3.293 | 1.320 | 1.413 | 1.429 |
| clk | yes | 16 | 5 | 112 | 3.332 | 3.344 | 3.354 | 1.451 | 1.458 | 1.463 |
| clk | no | 17 | 6 | 102 | 2.974 | 3.286 | 3.347 | 1.345 | 1.442 | 1.463 |
| clk | no | 17 | 7 | 118 | 3.198 | 3.369 | 3.385 | 1.437 | 1.471 | 1.488 |
| clk | no | 17 | 4 | 503 | 3.259 | 3.285 | 3.327 | 1.443 | 1.458 | 1.476 |
| clk | yes | 17 | 2 | 685 | 3.109 | 3.218 | 3.351 | 1.401 | 1.484 | 1.559 |
| clk | yes | 17 | 1 | 372 | 3.203 | 3.281 | 3.386 | 1.468 | 1.532 | 1.605 |
| clk | yes | 17 | 3 | 6 | 3.136 | 3.172 | 3.182 | 1.411 | 1.439 | 1.446 |
| clk | no | 17 | 8 | 14 | 3.275 | 3.299 | 3.348 | 1.423 | 1.430 | 1.447 |
| clk | no | 17 | 9 | 1 | 3.321 | 3.321 | 3.321 | 1.433 | 1.433 | 1.433 |
| clk | yes | 18 | 4 | 349 | 3.095 | 3.170 | 3.291 | 1.397 | 1.442 | 1.511 |
| clk | yes | 18 | 3 | 215 | 3.160 | 3.258 | 3.379 | 1.425 | 1.487 | 1.579 |
| clk | yes | 18 | 2 | 12 | 3.234 | 3.357 | 3.481 | 1.464 | 1.551 | 1.639 |
| clk | yes | 19 | 3 | 6 | 3.219 | 3.219 | 3.219 | 1.429 | 1.430 | 1.430 |
| clk | yes | 19 | 2 | 30 | 3.294 | 3.303 | 3.312 | 1.485 | 1.493 | 1.500 |
| clk | yes | 19 | 1 | 214 | 3.292 | 3.315 | 3.345 | 1.481 | 1.494 | 1.507 |
| clk | yes | 19 | 5 | 494 | 3.086 | 3.190 | 3.317 | 1.407 | 1.445 | 1.548 |
| clk | yes | 19 | 6 | 56 | 3.113 | 3.149 | 3.175 | 1.405 | 1.423 | 1.437 |
| clk | no | 20 | 9 | 46 | 3.188 | 3.195 | 3.206 | 1.438 | 1.444 | 1.450 |
| clk | yes | 20 | 4 | 532 | 3.151 | 3.195 | 3.303 | 1.407 | 1.435 | 1.466 |
| clk | yes | 20 | 5 | 424 | 3.154 | 3.197 | 3.232 | 1.401 | 1.417 | 1.437 |
| clk | yes | 20 | 6 | 20 | 3.201 | 3.242 | 3.256 | 1.432 | 1.477 | 1.492 |
| clk | yes | 21 | 7 | 28 | 3.175 | 3.205 | 3.267 | 1.409 | 1.426 | 1.457 |
| clk | yes | 21 | 8 | 56 | 3.248 | 3.258 | 3.277 | 1.423 | 1.432 | 1.448 |
| clk | yes | 21 | 6 | 1288 | 3.144 | 3.228 | 3.385 | 1.400 | 1.431 | 1.481 |
| clk | no | 22 | 9 | 201 | 3.229 | 3.238 | 3.249 | 1.421 | 1.430 | 1.438 |
| clk | no | 22 | 10 | 56 | 3.204 | 3.216 | 3.237 | 1.409 | 1.417 | 1.428 |
| clk | yes | 22 | 7 | 45 | 3.256 | 3.272 | 3.296 | 1.442 | 1.450 | 1.459 |
| clk | no | 23 | 11 | 14 | 3.255 | 3.257 | 3.259 | 1.437 | 1.438 | 1.440 |
| clk | no | 23 | 10 | 71 | 3.196 | 3.204 | 3.208 | 1.418 | 1.421 | 1.425 |
| reg_clk | yes | 7 | 1 | 20 | 1.103 | 1.116 | 1.131 | 0.462 | 0.468 | 0.475 |
| reg_clk | yes | 7 | 0 | 21 | 1.161 | 1.166 | 1.179 | 0.517 | 0.520 | 0.527 |
| reg_clk | yes | 8 | 2 | 32 | 1.090 | 1.092 | 1.096 | 0.473 | 0.475 | 0.477 |
| reg_clk | no | 10 | 6 | 12 | 1.247 | 1.249 | 1.251 | 0.526 | 0.527 | 0.528 |

Each clock gate's registers, earliest mean first. Cells above the gate count from the port; cells below, from the gate to the register.

| Clock | Gate | Registers | Gate at (um) | Cells above | Cells below | GCLK slow (ns) | GCLK fast (ns) | Slow min | Slow mean | Slow max | Fast min | Fast mean | Fast max |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| reg_clk | u_reg_port.u_rdata_gate.u_cell | 32 | 1188, 49 | 5 | 2 | 0.780 | 0.342 | 1.090 | 1.092 | 1.096 | 0.473 | 0.475 | 0.477 |
| reg_clk | u_reg_port.u_hold_gate.u_cell | 41 | 1202, 72 | 3 | 3 | 0.586 | 0.258 | 1.103 | 1.141 | 1.179 | 0.462 | 0.494 | 0.527 |
| reg_clk | none | 12 |  | 10 | 0 | - | - | 1.247 | 1.249 | 1.251 | 0.526 | 0.527 | 0.528 |
| clk | u_output.g_lane\[2\].u_port_gate.u_cell | 32 | 2362, 2623 | 12 | 2 | 2.609 | 1.194 | 2.916 | 2.918 | 2.921 | 1.322 | 1.326 | 1.329 |
| clk | u_output.g_lane\[2\].u_sample_gate.u_cell | 32 | 2187, 2657 | 12 | 2 | 2.610 | 1.194 | 2.922 | 2.924 | 2.925 | 1.327 | 1.329 | 1.331 |
| clk | u_output.g_lane\[3\].u_sample_gate.u_cell | 32 | 2192, 3731 | 12 | 2 | 2.619 | 1.196 | 2.938 | 2.940 | 2.942 | 1.334 | 1.335 | 1.337 |
| clk | u_output.g_lane\[3\].u_port_gate.u_cell | 32 | 2363, 3387 | 12 | 2 | 2.653 | 1.208 | 2.957 | 2.959 | 2.960 | 1.339 | 1.341 | 1.342 |
| clk | u_output.g_lane\[0\].u_port_gate.u_cell | 32 | 2362, 1092 | 16 | 2 | 2.778 | 1.274 | 3.086 | 3.090 | 3.092 | 1.407 | 1.411 | 1.413 |
| clk | u_estimator.u_integrator.g_band\[3\].g_beat\[2\].u_gate.u_cell | 16 | 2272, 299 | 15 | 2 | 2.781 | 1.263 | 3.095 | 3.099 | 3.104 | 1.397 | 1.399 | 1.402 |
| clk | u_estimator.u_integrator.g_select\[0\].u_select_gate.u_cell | 8 | 2205, 680 | 16 | 2 | 2.845 | 1.292 | 3.113 | 3.113 | 3.114 | 1.405 | 1.406 | 1.407 |
| clk | u_estimator.u_integrator.g_select\[3\].u_select_gate.u_cell | 8 | 2303, 688 | 16 | 2 | 2.843 | 1.291 | 3.115 | 3.116 | 3.116 | 1.407 | 1.408 | 1.408 |
| clk | u_estimator.u_integrator.g_select\[1\].u_select_gate.u_cell | 8 | 2254, 507 | 16 | 2 | 2.836 | 1.287 | 3.118 | 3.118 | 3.119 | 1.407 | 1.408 | 1.409 |
| clk | u_estimator.u_integrator.g_select\[2\].u_select_gate.u_cell | 8 | 2332, 465 | 16 | 2 | 2.849 | 1.292 | 3.119 | 3.119 | 3.120 | 1.407 | 1.407 | 1.408 |
| clk | u_estimator.u_integrator.g_band\[2\].g_beat\[3\].u_gate.u_cell | 16 | 2270, 295 | 15 | 2 | 2.794 | 1.266 | 3.112 | 3.121 | 3.129 | 1.401 | 1.406 | 1.410 |
| clk | u_estimator.u_integrator.g_band\[0\].g_beat\[0\].u_gate.u_cell | 16 | 2266, 302 | 15 | 2 | 2.788 | 1.266 | 3.121 | 3.124 | 3.127 | 1.405 | 1.408 | 1.411 |
| clk | u_output.g_lane\[1\].u_port_gate.u_cell | 32 | 2362, 1984 | 12 | 2 | 2.821 | 1.285 | 3.123 | 3.127 | 3.130 | 1.416 | 1.421 | 1.423 |
| clk | u_estimator.u_integrator.g_band\[1\].g_beat\[0\].u_gate.u_cell | 16 | 2269, 306 | 15 | 2 | 2.792 | 1.267 | 3.126 | 3.128 | 3.128 | 1.408 | 1.409 | 1.410 |
| clk | u_estimator.u_integrator.g_select\[4\].u_select_gate.u_cell | 8 | 2334, 696 | 16 | 2 | 2.845 | 1.291 | 3.128 | 3.130 | 3.132 | 1.412 | 1.413 | 1.415 |
| clk | u_estimator.u_integrator.g_band\[3\].g_beat\[0\].u_gate.u_cell | 16 | 2251, 310 | 15 | 2 | 2.788 | 1.266 | 3.126 | 3.132 | 3.138 | 1.410 | 1.412 | 1.415 |
| clk | u_estimator.u_integrator.u_sub_gate.u_cell | 16 | 2266, 325 | 16 | 2 | 2.849 | 1.292 | 3.138 | 3.140 | 3.142 | 1.417 | 1.418 | 1.419 |
| clk | u_estimator.u_integrator.g_band\[2\].g_beat\[0\].u_gate.u_cell | 16 | 2277, 302 | 15 | 2 | 2.796 | 1.266 | 3.137 | 3.143 | 3.149 | 1.409 | 1.413 | 1.416 |
| clk | u_output.g_lane\[0\].u_sample_gate.u_cell | 32 | 2222, 1036 | 16 | 2 | 2.821 | 1.286 | 3.142 | 3.146 | 3.152 | 1.426 | 1.428 | 1.429 |
| clk | u_reg_file.g_carrier\[0\].u_req_gain.u_clock_gate.u_cell | 12 | 1082, 234 | 18 | 2 | 2.821 | 1.263 | 3.144 | 3.147 | 3.149 | 1.400 | 1.402 | 1.404 |
| clk | u_estimator.u_integrator.g_band\[1\].g_beat\[3\].u_gate.u_cell | 16 | 2282, 253 | 16 | 2 | 2.824 | 1.288 | 3.147 | 3.149 | 3.151 | 1.424 | 1.426 | 1.427 |
| clk | u_reg_file.g_carrier\[3\].u_req_gain.u_clock_gate.u_cell | 12 | 1076, 253 | 18 | 2 | 2.825 | 1.262 | 3.153 | 3.155 | 3.158 | 1.400 | 1.402 | 1.403 |
| clk | u_reg_file.g_carrier\[4\].u_req_gain.u_clock_gate.u_cell | 12 | 1085, 280 | 18 | 2 | 2.825 | 1.265 | 3.153 | 3.157 | 3.161 | 1.404 | 1.406 | 1.408 |
| clk | u_estimator.u_integrator.g_band\[1\].g_beat\[1\].u_gate.u_cell | 16 | 2274, 242 | 16 | 2 | 2.829 | 1.289 | 3.154 | 3.158 | 3.164 | 1.427 | 1.429 | 1.432 |
| clk | u_output.g_lane\[1\].u_sample_gate.u_cell | 32 | 2187, 1924 | 12 | 2 | 2.831 | 1.290 | 3.153 | 3.158 | 3.160 | 1.429 | 1.433 | 1.436 |
| clk | u_estimator.u_integrator.g_band\[3\].g_beat\[1\].u_gate.u_cell | 16 | 2275, 291 | 16 | 2 | 2.831 | 1.288 | 3.156 | 3.159 | 3.161 | 1.423 | 1.428 | 1.430 |
| clk | u_estimator.u_sums.g_accumulator\[28\].u_gate.u_cell | 46 | 2204, 1074 | 11 | 5/6 | 2.231 | 1.038 | 3.109 | 3.162 | 3.232 | 1.410 | 1.442 | 1.493 |
| clk | u_estimator.u_integrator.g_band\[0\].g_beat\[3\].u_gate.u_cell | 16 | 2265, 249 | 16 | 2 | 2.830 | 1.290 | 3.159 | 3.164 | 3.168 | 1.427 | 1.431 | 1.433 |
| clk | u_reg_file.g_carrier\[13\].u_req_gain.u_clock_gate.u_cell | 12 | 1083, 284 | 18 | 2 | 2.830 | 1.266 | 3.163 | 3.166 | 3.169 | 1.407 | 1.410 | 1.412 |
| clk | u_reg_file.g_carrier\[14\].u_req_gain.u_clock_gate.u_cell | 12 | 1095, 242 | 18 | 2 | 2.831 | 1.266 | 3.161 | 3.166 | 3.173 | 1.409 | 1.410 | 1.412 |
| clk | u_reg_file.g_carrier\[9\].u_req_gain.u_clock_gate.u_cell | 12 | 1100, 219 | 18 | 2 | 2.838 | 1.271 | 3.165 | 3.166 | 3.168 | 1.410 | 1.412 | 1.415 |
| clk | u_estimator.u_integrator.g_band\[2\].g_beat\[1\].u_gate.u_cell | 16 | 2274, 287 | 16 | 2 | 2.837 | 1.290 | 3.162 | 3.169 | 3.174 | 1.427 | 1.431 | 1.435 |
| clk | u_estimator.u_integrator.g_band\[2\].g_beat\[2\].u_gate.u_cell | 16 | 2283, 276 | 16 | 2 | 2.840 | 1.292 | 3.162 | 3.171 | 3.180 | 1.427 | 1.432 | 1.437 |
| clk | u_estimator.u_integrator.u_word_gate.u_cell | 32 | 2202, 692 | 16 | 2 | 2.846 | 1.291 | 3.164 | 3.171 | 3.175 | 1.427 | 1.433 | 1.437 |
| clk | u_estimator.u_integrator.g_band\[0\].g_beat\[2\].u_gate.u_cell | 16 | 2269, 265 | 16 | 2 | 2.831 | 1.289 | 3.168 | 3.173 | 3.177 | 1.432 | 1.434 | 1.436 |
| clk | u_estimator.u_sums.g_accumulator\[13\].u_gate.u_cell | 46 | 2232, 1153 | 11 | 5/6/7 | 2.225 | 1.037 | 3.116 | 3.173 | 3.300 | 1.401 | 1.438 | 1.478 |
| clk | u_estimator.u_sums.u_snapshot_gate.u_cell | 400 | 931, 219 | 16 | 3 | 2.591 | 1.168 | 3.151 | 3.173 | 3.190 | 1.407 | 1.431 | 1.449 |
| clk | u_estimator.u_sums.g_accumulator\[2\].u_gate.u_cell | 46 | 2188, 1085 | 11 | 5/6/7 | 2.220 | 1.035 | 3.122 | 3.174 | 3.275 | 1.419 | 1.442 | 1.479 |
| clk | u_estimator.u_sums.g_running\[6\].u_res_gate.u_cell | 12 | 835, 189 | 18 | 2 | 2.879 | 1.286 | 3.172 | 3.174 | 3.175 | 1.412 | 1.413 | 1.414 |
| clk | u_estimator.u_integrator.g_band\[1\].g_beat\[2\].u_gate.u_cell | 16 | 2275, 261 | 16 | 2 | 2.840 | 1.292 | 3.168 | 3.175 | 3.181 | 1.432 | 1.436 | 1.440 |
| clk | u_reg_file.g_carrier\[8\].u_req_gain.u_clock_gate.u_cell | 12 | 1100, 227 | 18 | 2 | 2.844 | 1.273 | 3.175 | 3.176 | 3.177 | 1.413 | 1.415 | 1.418 |
| clk | u_estimator.u_limiter.g_carrier\[4\].u_linear_gate.u_cell | 27 | 1776, 144 | 17 | 2 | 2.794 | 1.245 | 3.167 | 3.177 | 3.188 | 1.404 | 1.413 | 1.421 |
| clk | u_estimator.u_gain_gate.u_cell | 20 | 2142, 159 | 18 | 2 | 2.872 | 1.279 | 3.175 | 3.180 | 3.184 | 1.409 | 1.414 | 1.417 |
| clk | u_estimator.u_sums.g_running\[13\].u_res_gate.u_cell | 12 | 803, 144 | 18 | 2 | 2.884 | 1.287 | 3.178 | 3.180 | 3.182 | 1.413 | 1.415 | 1.415 |
| clk | u_estimator.u_integrator.g_band\[0\].g_beat\[1\].u_gate.u_cell | 16 | 2267, 246 | 16 | 2 | 2.836 | 1.291 | 3.173 | 3.181 | 3.187 | 1.431 | 1.437 | 1.443 |
| clk | u_estimator.u_integrator.u_u3_gate.u_cell | 58 | 2212, 1021 | 16 | 2 | 2.803 | 1.281 | 3.173 | 3.183 | 3.192 | 1.446 | 1.455 | 1.465 |
| clk | u_estimator.u_sums.g_running\[12\].u_res_gate.u_cell | 12 | 801, 151 | 18 | 2 | 2.886 | 1.286 | 3.181 | 3.183 | 3.185 | 1.413 | 1.414 | 1.415 |
| clk | u_estimator.u_sums.g_running\[10\].u_res_gate.u_cell | 12 | 822, 170 | 18 | 2 | 2.884 | 1.287 | 3.183 | 3.184 | 3.186 | 1.416 | 1.417 | 1.419 |
| clk | u_estimator.u_sums.g_running\[1\].u_res_gate.u_cell | 12 | 802, 219 | 18 | 2 | 2.885 | 1.286 | 3.182 | 3.185 | 3.188 | 1.415 | 1.417 | 1.418 |
| clk | u_reg_file.g_carrier\[11\].u_req_gain.u_clock_gate.u_cell | 12 | 1091, 257 | 18 | 2 | 2.841 | 1.270 | 3.180 | 3.185 | 3.188 | 1.412 | 1.416 | 1.420 |
| clk | u_reg_file.g_carrier\[2\].u_req_gain.u_clock_gate.u_cell | 12 | 1101, 276 | 18 | 2 | 2.860 | 1.278 | 3.182 | 3.185 | 3.188 | 1.416 | 1.417 | 1.419 |
| clk | u_estimator.u_limiter.g_carrier\[11\].u_linear_gate.u_cell | 27 | 1776, 121 | 17 | 2 | 2.796 | 1.246 | 3.174 | 3.188 | 3.202 | 1.406 | 1.418 | 1.430 |
| clk | u_estimator.u_limiter.g_carrier\[12\].u_linear_gate.u_cell | 27 | 1778, 125 | 17 | 2 | 2.808 | 1.249 | 3.175 | 3.188 | 3.200 | 1.402 | 1.412 | 1.421 |
| clk | u_estimator.u_limiter.g_carrier\[9\].u_linear_gate.u_cell | 27 | 1774, 129 | 17 | 2 | 2.800 | 1.248 | 3.182 | 3.188 | 3.196 | 1.408 | 1.414 | 1.421 |
| clk | u_estimator.u_sums.g_running\[8\].u_out_gate.u_cell | 13 | 773, 223 | 18 | 2 | 2.887 | 1.290 | 3.186 | 3.188 | 3.190 | 1.417 | 1.418 | 1.420 |
| clk | u_estimator.u_sums.g_running\[9\].u_out_gate.u_cell | 13 | 770, 227 | 18 | 2 | 2.887 | 1.290 | 3.185 | 3.188 | 3.190 | 1.417 | 1.418 | 1.420 |
| clk | u_estimator.u_sums.g_running\[14\].u_out_gate.u_cell | 13 | 781, 227 | 18 | 2 | 2.894 | 1.292 | 3.184 | 3.189 | 3.195 | 1.417 | 1.419 | 1.421 |
| clk | u_estimator.u_sums.g_accumulator\[25\].u_gate.u_cell | 46 | 2230, 1142 | 11 | 5/6/7 | 2.225 | 1.036 | 3.130 | 3.190 | 3.245 | 1.427 | 1.464 | 1.505 |
| clk | u_estimator.u_sums.g_running\[0\].u_res_gate.u_cell | 12 | 793, 212 | 18 | 2 | 2.889 | 1.290 | 3.188 | 3.190 | 3.191 | 1.418 | 1.419 | 1.420 |
| clk | u_reg_file.u_out_floor.u_clock_gate.u_cell | 12 | 1214, 223 | 18 | 2 | 2.909 | 1.295 | 3.191 | 3.191 | 3.192 | 1.414 | 1.415 | 1.415 |
| clk | u_reg_file.u_rdata.u_clock_gate.u_cell | 32 | 1292, 144 | 18 | 2 | 2.839 | 1.270 | 3.185 | 3.191 | 3.195 | 1.417 | 1.420 | 1.424 |
| clk | u_estimator.u_sums.g_accumulator\[18\].u_gate.u_cell | 46 | 2187, 1096 | 11 | 5/6/7 | 2.216 | 1.034 | 3.127 | 3.192 | 3.243 | 1.427 | 1.473 | 1.514 |
| clk | u_estimator.u_sums.g_running\[11\].u_res_gate.u_cell | 12 | 802, 170 | 18 | 2 | 2.888 | 1.286 | 3.192 | 3.192 | 3.192 | 1.417 | 1.417 | 1.418 |
| clk | u_estimator.u_sums.g_running\[1\].u_out_gate.u_cell | 13 | 762, 178 | 18 | 2 | 2.883 | 1.285 | 3.184 | 3.192 | 3.198 | 1.415 | 1.419 | 1.421 |
| clk | u_reg_file.g_carrier\[1\].u_req_gain.u_clock_gate.u_cell | 12 | 1082, 291 | 18 | 2 | 2.840 | 1.269 | 3.190 | 3.192 | 3.194 | 1.422 | 1.423 | 1.424 |
| clk | u_estimator.u_sums.g_accumulator\[16\].u_gate.u_cell | 46 | 2204, 1160 | 11 | 5/6/7 | 2.222 | 1.041 | 3.109 | 3.193 | 3.255 | 1.418 | 1.477 | 1.525 |
| clk | u_estimator.u_sums.g_running\[10\].u_out_gate.u_cell | 13 | 766, 219 | 18 | 2 | 2.887 | 1.290 | 3.189 | 3.193 | 3.198 | 1.418 | 1.421 | 1.424 |
| clk | u_estimator.u_sums.g_running\[2\].u_out_gate.u_cell | 13 | 766, 200 | 18 | 2 | 2.887 | 1.290 | 3.189 | 3.193 | 3.196 | 1.420 | 1.421 | 1.422 |
| clk | u_estimator.u_integrator.u_u2_gate.u_cell | 90 | 2300, 442 | 12 | 5 | 2.410 | 1.107 | 3.160 | 3.194 | 3.244 | 1.425 | 1.438 | 1.465 |
| clk | u_estimator.u_sums.g_running\[7\].u_res_gate.u_cell | 12 | 801, 215 | 18 | 2 | 2.893 | 1.289 | 3.193 | 3.194 | 3.196 | 1.418 | 1.419 | 1.420 |
| clk | u_estimator.u_sums.g_running\[5\].u_out_gate.u_cell | 13 | 788, 166 | 18 | 2 | 2.888 | 1.286 | 3.193 | 3.195 | 3.197 | 1.416 | 1.417 | 1.419 |
| clk | u_estimator.u_sums.g_running\[11\].u_out_gate.u_cell | 13 | 778, 208 | 18 | 2 | 2.887 | 1.288 | 3.193 | 3.196 | 3.200 | 1.417 | 1.419 | 1.422 |
| clk | u_estimator.u_sums.g_running\[7\].u_out_gate.u_cell | 13 | 778, 178 | 18 | 2 | 2.893 | 1.288 | 3.195 | 3.197 | 3.200 | 1.418 | 1.419 | 1.420 |
| clk | u_reg_file.u_res_floor.u_clock_gate.u_cell | 12 | 1217, 249 | 18 | 2 | 2.911 | 1.295 | 3.196 | 3.197 | 3.198 | 1.415 | 1.415 | 1.417 |
| clk | u_estimator.u_sums.g_running\[3\].u_out_gate.u_cell | 13 | 770, 178 | 18 | 2 | 2.883 | 1.285 | 3.196 | 3.198 | 3.199 | 1.420 | 1.421 | 1.421 |
| clk | u_reg_file.g_carrier\[12\].u_req_gain.u_clock_gate.u_cell | 12 | 1099, 257 | 18 | 2 | 2.853 | 1.275 | 3.189 | 3.198 | 3.206 | 1.419 | 1.422 | 1.425 |
| clk | u_estimator.u_limiter.g_carrier\[10\].u_linear_gate.u_cell | 27 | 1780, 106 | 17 | 2 | 2.806 | 1.248 | 3.186 | 3.199 | 3.206 | 1.408 | 1.420 | 1.429 |
| clk | u_estimator.u_sums.g_running\[2\].u_res_gate.u_cell | 12 | 798, 204 | 18 | 2 | 2.893 | 1.291 | 3.196 | 3.199 | 3.201 | 1.421 | 1.422 | 1.423 |
| clk | u_reg_file.g_carrier\[10\].u_req_gain.u_clock_gate.u_cell | 12 | 1094, 238 | 18 | 2 | 2.847 | 1.273 | 3.199 | 3.200 | 3.201 | 1.420 | 1.422 | 1.425 |
| clk | u_reg_file.g_carrier\[15\].u_req_gain.u_clock_gate.u_cell | 12 | 1096, 272 | 18 | 2 | 2.864 | 1.279 | 3.195 | 3.200 | 3.207 | 1.420 | 1.422 | 1.424 |
| clk | u_estimator.u_limiter.g_carrier\[13\].u_linear_gate.u_cell | 27 | 1771, 132 | 17 | 2 | 2.826 | 1.254 | 3.188 | 3.201 | 3.216 | 1.406 | 1.417 | 1.429 |
| clk | u_estimator.u_sums.g_running\[15\].u_out_gate.u_cell | 13 | 773, 215 | 18 | 2 | 2.897 | 1.293 | 3.199 | 3.201 | 3.204 | 1.421 | 1.422 | 1.423 |
| clk | u_estimator.u_sums.g_running\[9\].u_res_gate.u_cell | 12 | 806, 155 | 18 | 2 | 2.892 | 1.289 | 3.199 | 3.202 | 3.205 | 1.421 | 1.423 | 1.426 |
| clk | u_reg_file.g_band\[3\].u_carrier_map.u_clock_gate.u_cell | 32 | 1611, 268 | 17 | 2 | 2.828 | 1.254 | 3.193 | 3.202 | 3.207 | 1.407 | 1.418 | 1.423 |
| clk | u_reg_file.g_carrier\[6\].u_req_gain.u_clock_gate.u_cell | 12 | 1107, 284 | 18 | 2 | 2.869 | 1.279 | 3.198 | 3.202 | 3.207 | 1.420 | 1.420 | 1.422 |
| clk | u_estimator.u_limiter.g_carrier\[15\].u_linear_gate.u_cell | 27 | 1768, 144 | 17 | 2 | 2.827 | 1.254 | 3.196 | 3.203 | 3.210 | 1.411 | 1.416 | 1.422 |
| clk | u_estimator.u_limiter.g_carrier\[5\].u_linear_gate.u_cell | 27 | 1765, 136 | 17 | 2 | 2.826 | 1.254 | 3.190 | 3.203 | 3.219 | 1.407 | 1.418 | 1.430 |
| clk | u_estimator.u_sums.g_running\[4\].u_res_gate.u_cell | 12 | 831, 185 | 18 | 2 | 2.898 | 1.291 | 3.201 | 3.203 | 3.206 | 1.421 | 1.422 | 1.423 |
| clk | u_estimator.u_limiter.g_carrier\[8\].u_isolation_gate.u_cell | 13 | 1230, 136 | 18 | 2 | 2.889 | 1.289 | 3.199 | 3.204 | 3.207 | 1.419 | 1.423 | 1.425 |
| clk | u_estimator.u_sums.g_running\[8\].u_res_gate.u_cell | 12 | 798, 159 | 18 | 2 | 2.890 | 1.286 | 3.202 | 3.204 | 3.206 | 1.421 | 1.422 | 1.423 |
| clk | u_sample_sequencer.u_empty_counter.u_clock_gate.u_cell | 16 | 1219, 344 | 18 | 2 | 2.911 | 1.296 | 3.202 | 3.205 | 3.206 | 1.420 | 1.422 | 1.423 |
| clk | u_estimator.u_sums.g_running\[3\].u_res_gate.u_cell | 12 | 805, 200 | 18 | 2 | 2.895 | 1.291 | 3.203 | 3.206 | 3.209 | 1.423 | 1.424 | 1.426 |
| clk | u_reg_file.g_carrier\[5\].u_req_gain.u_clock_gate.u_cell | 12 | 1091, 291 | 18 | 2 | 2.868 | 1.278 | 3.201 | 3.206 | 3.210 | 1.421 | 1.423 | 1.423 |
| clk | u_estimator.u_sums.g_accumulator\[11\].u_gate.u_cell | 46 | 2188, 1164 | 11 | 5/6/7 | 2.230 | 1.045 | 3.142 | 3.207 | 3.262 | 1.440 | 1.482 | 1.526 |
| clk | u_estimator.u_sums.g_accumulator\[7\].u_gate.u_cell | 46 | 2196, 1074 | 11 | 5/6/7 | 2.218 | 1.035 | 3.142 | 3.207 | 3.276 | 1.436 | 1.481 | 1.523 |
| clk | u_estimator.u_sums.g_running\[13\].u_out_gate.u_cell | 13 | 774, 197 | 18 | 2 | 2.895 | 1.292 | 3.206 | 3.207 | 3.209 | 1.425 | 1.425 | 1.426 |
| clk | u_estimator.u_limiter.g_carrier\[12\].u_state_gate.u_cell | 13 | 1244, 159 | 18 | 2 | 2.887 | 1.286 | 3.203 | 3.209 | 3.214 | 1.421 | 1.424 | 1.427 |
| clk | u_estimator.u_limiter.g_carrier\[8\].u_linear_gate.u_cell | 27 | 1770, 125 | 17 | 2 | 2.816 | 1.251 | 3.202 | 3.209 | 3.214 | 1.414 | 1.420 | 1.423 |
| clk | u_estimator.u_sums.g_accumulator\[1\].u_gate.u_cell | 46 | 2187, 1123 | 11 | 5/6 | 2.233 | 1.044 | 3.145 | 3.209 | 3.279 | 1.426 | 1.461 | 1.500 |
| clk | u_estimator.u_sums.g_accumulator\[24\].u_gate.u_cell | 46 | 2188, 1119 | 11 | 5/6/7 | 2.230 | 1.043 | 3.173 | 3.209 | 3.253 | 1.449 | 1.471 | 1.509 |
| clk | u_estimator.u_limiter.g_carrier\[13\].u_isolation_gate.u_cell | 13 | 1208, 147 | 18 | 2 | 2.892 | 1.290 | 3.207 | 3.210 | 3.213 | 1.423 | 1.425 | 1.427 |
| clk | u_estimator.u_limiter.g_carrier\[9\].u_state_gate.u_cell | 13 | 1259, 117 | 18 | 2 | 2.889 | 1.288 | 3.204 | 3.210 | 3.216 | 1.423 | 1.426 | 1.429 |
| clk | u_estimator.u_sums.g_running\[15\].u_res_gate.u_cell | 12 | 794, 170 | 18 | 2 | 2.896 | 1.289 | 3.208 | 3.210 | 3.212 | 1.423 | 1.425 | 1.426 |
| clk | u_estimator.u_limiter.g_carrier\[0\].u_isolation_gate.u_cell | 13 | 1207, 110 | 18 | 2 | 2.894 | 1.291 | 3.210 | 3.211 | 3.213 | 1.425 | 1.427 | 1.428 |
| clk | u_estimator.u_limiter.g_carrier\[15\].u_isolation_gate.u_cell | 13 | 1206, 140 | 18 | 2 | 2.891 | 1.289 | 3.207 | 3.211 | 3.215 | 1.422 | 1.426 | 1.428 |
| clk | u_estimator.u_sums.g_running\[0\].u_out_gate.u_cell | 13 | 769, 185 | 18 | 2 | 2.893 | 1.288 | 3.209 | 3.211 | 3.214 | 1.424 | 1.425 | 1.426 |
| clk | u_reg_file.g_carrier\[7\].u_req_gain.u_clock_gate.u_cell | 12 | 1093, 280 | 18 | 2 | 2.876 | 1.282 | 3.211 | 3.212 | 3.213 | 1.424 | 1.426 | 1.428 |
| clk | u_estimator.u_limiter.g_carrier\[2\].u_linear_gate.u_cell | 27 | 1772, 113 | 17 | 2 | 2.816 | 1.251 | 3.202 | 3.213 | 3.221 | 1.415 | 1.422 | 1.429 |
| clk | u_estimator.u_limiter.g_carrier\[5\].u_isolation_gate.u_cell | 13 | 1225, 106 | 18 | 2 | 2.895 | 1.291 | 3.211 | 3.213 | 3.214 | 1.424 | 1.426 | 1.428 |
| clk | u_estimator.u_sums.g_accumulator\[21\].u_gate.u_cell | 46 | 2190, 1126 | 11 | 5/6/7 | 2.235 | 1.044 | 3.133 | 3.213 | 3.274 | 1.435 | 1.472 | 1.513 |
| clk | u_sample_sequencer.u_dropped_counter.u_clock_gate.u_cell | 16 | 1196, 321 | 18 | 2 | 2.912 | 1.297 | 3.211 | 3.213 | 3.215 | 1.424 | 1.426 | 1.427 |
| clk | u_estimator.u_limiter.g_carrier\[1\].u_linear_gate.u_cell | 27 | 1782, 98 | 17 | 2/3 | 2.794 | 1.245 | 3.177 | 3.214 | 3.331 | 1.407 | 1.423 | 1.466 |
| clk | u_estimator.u_limiter.g_carrier\[7\].u_linear_gate.u_cell | 27 | 1766, 147 | 17 | 2 | 2.826 | 1.254 | 3.196 | 3.214 | 3.232 | 1.408 | 1.423 | 1.437 |
| clk | u_estimator.u_sums.g_running\[12\].u_out_gate.u_cell | 13 | 782, 197 | 18 | 2 | 2.899 | 1.294 | 3.215 | 3.216 | 3.217 | 1.428 | 1.430 | 1.431 |
| clk | u_estimator.u_sums.g_running\[14\].u_res_gate.u_cell | 12 | 796, 166 | 18 | 2 | 2.903 | 1.292 | 3.218 | 3.219 | 3.220 | 1.425 | 1.426 | 1.427 |
| clk | u_estimator.u_sums.g_running\[6\].u_out_gate.u_cell | 13 | 774, 189 | 18 | 2 | 2.905 | 1.292 | 3.216 | 3.219 | 3.221 | 1.425 | 1.426 | 1.427 |
| clk | u_estimator.u_limiter.g_carrier\[4\].u_isolation_gate.u_cell | 13 | 1233, 106 | 18 | 2 | 2.897 | 1.292 | 3.217 | 3.220 | 3.223 | 1.427 | 1.429 | 1.431 |
| clk | u_estimator.u_sums.g_running\[4\].u_out_gate.u_cell | 13 | 766, 197 | 18 | 2 | 2.905 | 1.295 | 3.215 | 3.220 | 3.224 | 1.427 | 1.430 | 1.432 |
| clk | u_estimator.u_sums.g_running\[5\].u_res_gate.u_cell | 12 | 807, 181 | 18 | 2 | 2.902 | 1.293 | 3.219 | 3.220 | 3.221 | 1.427 | 1.428 | 1.429 |
| clk | u_reg_file.g_band\[0\].u_carrier_map.u_clock_gate.u_cell | 32 | 1614, 249 | 17 | 2 | 2.844 | 1.259 | 3.213 | 3.220 | 3.228 | 1.415 | 1.423 | 1.430 |
| clk | u_estimator.u_limiter.g_carrier\[12\].u_isolation_gate.u_cell | 13 | 1224, 151 | 18 | 2 | 2.909 | 1.296 | 3.218 | 3.221 | 3.224 | 1.427 | 1.430 | 1.431 |
| clk | u_estimator.u_integrator.u_late_gate.u_cell | 32 | 2260, 363 | 15 | 3 | 2.730 | 1.243 | 3.216 | 3.222 | 3.228 | 1.445 | 1.450 | 1.456 |
| clk | u_estimator.u_limiter.g_carrier\[14\].u_isolation_gate.u_cell | 13 | 1223, 132 | 18 | 2 | 2.896 | 1.290 | 3.218 | 3.222 | 3.227 | 1.427 | 1.429 | 1.432 |
| clk | u_estimator.u_limiter.g_carrier\[6\].u_state_gate.u_cell | 13 | 1232, 98 | 18 | 2 | 2.901 | 1.294 | 3.213 | 3.222 | 3.230 | 1.426 | 1.431 | 1.435 |
| clk | u_estimator.u_sums.g_accumulator\[19\].u_gate.u_cell | 46 | 2189, 1077 | 11 | 5/6/7 | 2.219 | 1.035 | 3.174 | 3.223 | 3.291 | 1.462 | 1.493 | 1.530 |
| clk | u_estimator.u_limiter.g_carrier\[2\].u_state_gate.u_cell | 13 | 1242, 121 | 18 | 2 | 2.897 | 1.291 | 3.216 | 3.224 | 3.231 | 1.426 | 1.430 | 1.433 |
| clk | u_estimator.u_limiter.g_carrier\[7\].u_state_gate.u_cell | 13 | 1236, 125 | 18 | 2 | 2.901 | 1.292 | 3.216 | 3.224 | 3.232 | 1.428 | 1.432 | 1.437 |
| clk | u_estimator.u_limiter.g_carrier\[3\].u_linear_gate.u_cell | 27 | 1778, 102 | 17 | 2/3 | 2.794 | 1.245 | 3.154 | 3.225 | 3.308 | 1.401 | 1.429 | 1.463 |
| clk | u_estimator.u_limiter.g_carrier\[4\].u_state_gate.u_cell | 13 | 1234, 94 | 18 | 2 | 2.904 | 1.295 | 3.217 | 3.225 | 3.233 | 1.428 | 1.432 | 1.436 |
| clk | u_estimator.u_sums.g_accumulator\[27\].u_gate.u_cell | 46 | 2190, 1142 | 11 | 5/6/7 | 2.236 | 1.046 | 3.163 | 3.225 | 3.284 | 1.443 | 1.481 | 1.525 |
| clk | u_estimator.u_limiter.g_carrier\[11\].u_state_gate.u_cell | 13 | 1248, 170 | 18 | 2 | 2.901 | 1.289 | 3.221 | 3.227 | 3.231 | 1.425 | 1.428 | 1.429 |
| clk | u_estimator.u_limiter.g_carrier\[14\].u_state_gate.u_cell | 13 | 1240, 151 | 18 | 2 | 2.915 | 1.299 | 3.221 | 3.227 | 3.234 | 1.429 | 1.432 | 1.435 |
| clk | u_estimator.u_limiter.g_carrier\[11\].u_isolation_gate.u_cell | 13 | 1216, 163 | 18 | 2 | 2.903 | 1.293 | 3.222 | 3.228 | 3.233 | 1.427 | 1.431 | 1.434 |
| clk | u_estimator.u_sums.g_accumulator\[20\].u_gate.u_cell | 46 | 2199, 1096 | 11 | 5/6/7 | 2.220 | 1.033 | 3.149 | 3.232 | 3.292 | 1.444 | 1.495 | 1.546 |
| clk | u_reg_file.g_band\[0\].u_band_cfg.u_clock_gate.u_cell | 10 | 1559, 227 | 18 | 2 | 2.934 | 1.304 | 3.231 | 3.232 | 3.234 | 1.431 | 1.432 | 1.433 |
| clk | none | 1503 |  | 15/16/17/20/22/23 | 0 | - | - | 2.889 | 3.234 | 3.385 | 1.307 | 1.437 | 1.488 |
| clk | u_estimator.u_limiter.g_carrier\[0\].u_state_gate.u_cell | 13 | 1241, 91 | 18 | 2 | 2.909 | 1.296 | 3.230 | 3.234 | 3.239 | 1.434 | 1.436 | 1.440 |
| clk | u_estimator.u_limiter.g_carrier\[5\].u_state_gate.u_cell | 13 | 1242, 94 | 18 | 2 | 2.911 | 1.297 | 3.226 | 3.234 | 3.241 | 1.431 | 1.435 | 1.439 |
| clk | u_estimator.u_sums.g_accumulator\[29\].u_gate.u_cell | 46 | 2222, 1142 | 11 | 5/6/7 | 2.247 | 1.048 | 3.149 | 3.234 | 3.279 | 1.435 | 1.487 | 1.520 |
| clk | u_estimator.u_sums.g_accumulator\[10\].u_gate.u_cell | 46 | 2221, 1168 | 11 | 5/6/7 | 2.245 | 1.047 | 3.196 | 3.235 | 3.268 | 1.449 | 1.482 | 1.506 |
| clk | u_estimator.u_sums.g_accumulator\[3\].u_gate.u_cell | 46 | 2204, 1066 | 11 | 5/6 | 2.236 | 1.040 | 3.175 | 3.235 | 3.308 | 1.424 | 1.493 | 1.548 |
| clk | u_reg_file.g_band\[2\].u_band_cfg.u_clock_gate.u_cell | 10 | 1553, 178 | 18 | 2 | 2.935 | 1.304 | 3.234 | 3.235 | 3.237 | 1.433 | 1.434 | 1.435 |
| clk | u_estimator.u_limiter.g_carrier\[1\].u_state_gate.u_cell | 13 | 1238, 117 | 18 | 2 | 2.908 | 1.294 | 3.232 | 3.238 | 3.242 | 1.432 | 1.436 | 1.438 |
| clk | u_estimator.u_sums.u_close_gate.u_cell | 20 | 2176, 215 | 17 | 2 | 2.756 | 1.230 | 3.201 | 3.242 | 3.256 | 1.432 | 1.477 | 1.492 |
| clk | u_sample_sequencer.u_relock_counter.u_clock_gate.u_cell | 16 | 1241, 265 | 18 | 2 | 2.947 | 1.308 | 3.242 | 3.243 | 3.244 | 1.434 | 1.435 | 1.436 |
| clk | u_reg_file.g_band\[1\].u_band_cfg.u_clock_gate.u_cell | 10 | 1556, 121 | 18 | 2 | 2.940 | 1.307 | 3.241 | 3.244 | 3.247 | 1.435 | 1.437 | 1.439 |
| clk | u_estimator.u_limiter.g_carrier\[6\].u_isolation_gate.u_cell | 13 | 1199, 110 | 18 | 2 | 2.912 | 1.296 | 3.244 | 3.246 | 3.249 | 1.436 | 1.439 | 1.441 |
| clk | u_estimator.u_sums.g_accumulator\[8\].u_gate.u_cell | 46 | 2195, 1104 | 11 | 5/6/7 | 2.230 | 1.044 | 3.184 | 3.246 | 3.313 | 1.469 | 1.510 | 1.563 |
| clk | u_estimator.u_integrator.g_band\[3\].g_beat\[3\].u_gate.u_cell | 16 | 2294, 310 | 15 | 3 | 2.781 | 1.262 | 3.242 | 3.247 | 3.254 | 1.454 | 1.458 | 1.463 |
| clk | u_estimator.u_sums.g_accumulator\[26\].u_gate.u_cell | 46 | 2191, 1172 | 11 | 5/6/7 | 2.235 | 1.047 | 3.148 | 3.248 | 3.321 | 1.447 | 1.515 | 1.573 |
| clk | u_estimator.u_sums.g_accumulator\[5\].u_gate.u_cell | 46 | 2195, 1111 | 11 | 5/6 | 2.241 | 1.047 | 3.200 | 3.248 | 3.325 | 1.449 | 1.490 | 1.546 |
| clk | u_estimator.u_sums.g_accumulator\[6\].u_gate.u_cell | 46 | 2191, 1115 | 11 | 5/6/7 | 2.232 | 1.043 | 3.153 | 3.249 | 3.303 | 1.449 | 1.501 | 1.547 |
| clk | u_estimator.u_limiter.g_carrier\[14\].u_linear_gate.u_cell | 27 | 1772, 117 | 17 | 2/3 | 2.805 | 1.248 | 3.172 | 3.251 | 3.340 | 1.407 | 1.439 | 1.474 |
| clk | u_estimator.u_limiter.g_carrier\[6\].u_linear_gate.u_cell | 27 | 1776, 110 | 17 | 2/3 | 2.798 | 1.245 | 3.177 | 3.251 | 3.330 | 1.412 | 1.440 | 1.471 |
| clk | u_estimator.u_sums.g_accumulator\[12\].u_gate.u_cell | 46 | 2191, 1108 | 11 | 5/6/7 | 2.236 | 1.044 | 3.184 | 3.251 | 3.318 | 1.464 | 1.510 | 1.562 |
| clk | u_estimator.u_sums.g_accumulator\[22\].u_gate.u_cell | 46 | 2222, 1126 | 11 | 5/6/7 | 2.213 | 1.034 | 3.207 | 3.252 | 3.289 | 1.453 | 1.503 | 1.539 |
| clk | u_estimator.u_sums.g_accumulator\[31\].u_gate.u_cell | 46 | 2196, 1194 | 11 | 5/6/7 | 2.247 | 1.050 | 3.189 | 3.252 | 3.315 | 1.459 | 1.502 | 1.553 |
| clk | u_reg_file.u_rd_addr.u_clock_gate.u_cell | 7 | 1447, 174 | 19 | 2 | 2.951 | 1.317 | 3.256 | 3.257 | 3.259 | 1.447 | 1.448 | 1.449 |
| clk | u_estimator.u_integrator.u_memory_gate.u_cell | 64 | 1805, 276 | 17 | 3 | 2.724 | 1.209 | 3.248 | 3.259 | 3.277 | 1.423 | 1.435 | 1.457 |
| clk | u_reg_file.g_band\[3\].u_band_cfg.u_clock_gate.u_cell | 10 | 1558, 257 | 18 | 2 | 2.950 | 1.309 | 3.257 | 3.259 | 3.261 | 1.440 | 1.441 | 1.441 |
| clk | u_reg_file.u_step.u_clock_gate.u_cell | 8 | 1303, 249 | 19 | 2 | 2.994 | 1.329 | 3.259 | 3.259 | 3.259 | 1.442 | 1.442 | 1.442 |
| clk | u_estimator.u_sums.g_accumulator\[15\].u_gate.u_cell | 46 | 2232, 1157 | 11 | 5/6 | 2.237 | 1.044 | 3.166 | 3.262 | 3.312 | 1.432 | 1.505 | 1.538 |
| clk | u_estimator.u_sums.u_previous_gate.u_cell | 46 | 2213, 1028 | 13 | 4/5 | 2.473 | 1.144 | 3.174 | 3.264 | 3.306 | 1.447 | 1.502 | 1.533 |
| clk | u_estimator.u_integrator.u_out_gate.u_cell | 32 | 2189, 563 | 15 | 2 | 2.781 | 1.259 | 3.241 | 3.265 | 3.291 | 1.486 | 1.502 | 1.511 |
| clk | u_reg_file.u_valid_frames.u_clock_gate.u_cell | 8 | 1269, 265 | 19 | 2 | 2.996 | 1.333 | 3.264 | 3.265 | 3.265 | 1.447 | 1.448 | 1.448 |
| clk | u_estimator.u_sums.g_accumulator\[0\].u_gate.u_cell | 46 | 2187, 1168 | 11 | 5/6/7 | 2.232 | 1.046 | 3.183 | 3.266 | 3.338 | 1.467 | 1.520 | 1.577 |
| clk | u_estimator.u_sums.g_accumulator\[9\].u_gate.u_cell | 46 | 2196, 1119 | 11 | 5/6 | 2.256 | 1.054 | 3.179 | 3.266 | 3.326 | 1.424 | 1.490 | 1.538 |
| clk | u_estimator.u_limiter.g_carrier\[10\].u_state_gate.u_cell | 13 | 1245, 125 | 18 | 2 | 2.950 | 1.309 | 3.261 | 3.267 | 3.274 | 1.443 | 1.446 | 1.450 |
| clk | u_estimator.u_limiter.g_carrier\[15\].u_state_gate.u_cell | 13 | 1237, 147 | 18 | 2 | 2.949 | 1.308 | 3.259 | 3.268 | 3.278 | 1.440 | 1.445 | 1.451 |
| clk | u_estimator.u_sums.g_accumulator\[17\].u_gate.u_cell | 46 | 2187, 1134 | 11 | 5/6/7 | 2.237 | 1.047 | 3.156 | 3.268 | 3.350 | 1.442 | 1.517 | 1.581 |
| clk | u_estimator.u_limiter.g_carrier\[13\].u_state_gate.u_cell | 13 | 1242, 136 | 18 | 2 | 2.956 | 1.311 | 3.266 | 3.273 | 3.279 | 1.442 | 1.447 | 1.450 |
| clk | u_reg_file.u_margin.u_clock_gate.u_cell | 10 | 1273, 223 | 19 | 2 | 2.985 | 1.326 | 3.272 | 3.273 | 3.274 | 1.448 | 1.448 | 1.448 |
| clk | u_estimator.u_sums.g_accumulator\[4\].u_gate.u_cell | 46 | 2197, 1077 | 11 | 5/6 | 2.237 | 1.041 | 3.202 | 3.275 | 3.370 | 1.443 | 1.515 | 1.584 |
| clk | u_estimator.u_limiter.g_carrier\[3\].u_state_gate.u_cell | 13 | 1238, 129 | 18 | 2 | 2.954 | 1.311 | 3.270 | 3.276 | 3.282 | 1.446 | 1.449 | 1.452 |
| clk | u_estimator.u_sums.u_sum_gate.u_cell | 51 | 2188, 575 | 13 | 3/4 | 2.531 | 1.158 | 3.136 | 3.276 | 3.325 | 1.411 | 1.499 | 1.525 |
| clk | u_estimator.u_limiter.g_carrier\[8\].u_state_gate.u_cell | 13 | 1246, 129 | 18 | 2 | 2.954 | 1.311 | 3.276 | 3.280 | 3.284 | 1.448 | 1.450 | 1.452 |
| clk | u_reg_file.g_band\[2\].u_carrier_map.u_clock_gate.u_cell | 32 | 1610, 257 | 18 | 2 | 2.928 | 1.302 | 3.272 | 3.281 | 3.293 | 1.448 | 1.457 | 1.465 |
| clk | u_estimator.u_sums.g_accumulator\[23\].u_gate.u_cell | 46 | 2201, 1070 | 11 | 5/6/7 | 2.221 | 1.036 | 3.219 | 3.287 | 3.331 | 1.456 | 1.529 | 1.562 |
| clk | u_reg_file.g_band\[1\].u_carrier_map.u_clock_gate.u_cell | 32 | 1608, 272 | 18 | 2 | 2.934 | 1.304 | 3.282 | 3.291 | 3.297 | 1.453 | 1.460 | 1.466 |
| clk | u_estimator.u_capture_gate.u_cell | 382 | 1433, 223 | 12 | 6/7 | 2.191 | 0.997 | 3.205 | 3.294 | 3.345 | 1.429 | 1.477 | 1.507 |
| clk | u_reg_file.u_start_gain.u_clock_gate.u_cell | 12 | 1305, 268 | 18 | 3 | 2.865 | 1.278 | 3.294 | 3.295 | 3.296 | 1.458 | 1.459 | 1.459 |
| clk | u_estimator.u_sums.g_accumulator\[30\].u_gate.u_cell | 46 | 2199, 1108 | 11 | 5/6/7 | 2.236 | 1.044 | 3.224 | 3.306 | 3.386 | 1.464 | 1.543 | 1.605 |
| clk | u_estimator.u_limiter.g_carrier\[0\].u_linear_gate.u_cell | 27 | 1804, 117 | 17 | 3 | 2.796 | 1.246 | 3.300 | 3.311 | 3.319 | 1.455 | 1.462 | 1.466 |
| clk | u_input.g_lane\[1\].u_window_gate.u_cell | 28 | 81, 1988 | 13 | 2 | 3.015 | 1.317 | 3.332 | 3.334 | 3.336 | 1.452 | 1.453 | 1.454 |
| clk | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 46 | 2212, 1172 | 11 | 5/6/7 | 2.219 | 1.043 | 3.277 | 3.337 | 3.481 | 1.481 | 1.557 | 1.639 |
| clk | u_input.g_lane\[3\].u_window_gate.u_cell | 28 | 79, 3330 | 13 | 2 | 3.018 | 1.316 | 3.339 | 3.341 | 3.344 | 1.456 | 1.460 | 1.462 |
| clk | u_estimator.u_limiter.g_carrier\[7\].u_isolation_gate.u_cell | 13 | 1229, 113 | 18 | 2 | 3.034 | 1.333 | 3.345 | 3.349 | 3.352 | 1.464 | 1.468 | 1.470 |
| clk | u_input.g_lane\[0\].u_window_gate.u_cell | 28 | 80, 1017 | 13 | 2 | 3.034 | 1.321 | 3.342 | 3.349 | 3.353 | 1.451 | 1.458 | 1.461 |
| clk | u_input.g_lane\[2\].u_window_gate.u_cell | 28 | 77, 2544 | 13 | 2 | 3.037 | 1.323 | 3.350 | 3.352 | 3.354 | 1.457 | 1.460 | 1.463 |
| clk | u_estimator.u_limiter.g_carrier\[3\].u_isolation_gate.u_cell | 13 | 1206, 129 | 18 | 2 | 3.043 | 1.336 | 3.357 | 3.360 | 3.363 | 1.468 | 1.471 | 1.472 |
| clk | u_estimator.u_limiter.g_carrier\[9\].u_isolation_gate.u_cell | 13 | 1230, 121 | 18 | 2 | 3.045 | 1.336 | 3.357 | 3.365 | 3.373 | 1.467 | 1.472 | 1.478 |
| clk | u_estimator.u_limiter.g_carrier\[1\].u_isolation_gate.u_cell | 13 | 1201, 113 | 18 | 2 | 3.052 | 1.338 | 3.376 | 3.377 | 3.379 | 1.477 | 1.478 | 1.479 |
| clk | u_estimator.u_limiter.g_carrier\[10\].u_isolation_gate.u_cell | 13 | 1210, 121 | 18 | 2 | 3.057 | 1.340 | 3.374 | 3.380 | 3.385 | 1.473 | 1.477 | 1.480 |
| clk | u_estimator.u_limiter.g_carrier\[2\].u_isolation_gate.u_cell | 13 | 1209, 113 | 18 | 2 | 3.053 | 1.338 | 3.382 | 3.383 | 3.385 | 1.478 | 1.479 | 1.481 |

Registers by the second and third tree cells from the port (below the root buffer, latency buffers and pad cells left out), earliest mean first:

| Clock | Trunk | Third cell at (um) | Registers | Slow min | Slow mean | Slow max | Fast min | Fast mean | Fast max |
|---|---|---|---|---|---|---|---|---|---|
| reg_clk | clkreg_0_0 / clkreg_gates_0_0 | 1197, 49 | 73 | 1.090 | 1.120 | 1.179 | 0.462 | 0.486 | 0.527 |
| reg_clk | clkreg_0_0 / clkreg_registers_1_0 | 1199, 57 | 12 | 1.247 | 1.249 | 1.251 | 0.526 | 0.527 | 0.528 |
| clk | clktrunk_east_0 / clkeast | 2287, 2385 | 2780 | 2.889 | 3.186 | 3.481 | 1.307 | 1.458 | 1.639 |
| clk | clktrunk_south_0 / clktrunk_south_1 | 54, 1848 | 3488 | 3.144 | 3.234 | 3.385 | 1.400 | 1.438 | 1.507 |
| clk | clkwest / clkwest_low_wire_0 | 53, 2468 | 177 | 3.275 | 3.332 | 3.378 | 1.422 | 1.449 | 1.477 |
| clk | clkwest / clkwest_high_wire_0 | 54, 2431 | 194 | 3.338 | 3.354 | 3.385 | 1.456 | 1.462 | 1.474 |

Mean late latency at the slow corner on tiles of 547 um, north at the top, registers in parentheses:

| Clock | Tile from y (um) | x 0 | x 547 | x 1094 | x 1641 | x 2189 |
|---|---|---|---|---|---|---|
| clk | 3830 | - | - | - | - | 2.940 (12) |
| clk | 3283 | 3.343 (114) | - | - | 2.923 (4) | 2.943 (77) |
| clk | 2736 | - | - | - | 2.974 (1) | 2.973 (15) |
| clk | 2189 | 3.366 (84) | - | - | 3.166 (16) | 3.160 (227) |
| clk | 1641 | 3.358 (84) | - | - | 3.205 (57) | 3.235 (764) |
| clk | 1094 | 3.294 (7) | - | - | 3.189 (53) | 3.223 (604) |
| clk | 547 | 3.312 (81) | - | - | 3.171 (50) | 3.157 (316) |
| clk | 0 | 3.205 (72) | 3.210 (1295) | 3.262 (1186) | 3.235 (951) | 3.151 (569) |
| reg_clk | 3830 | - | - | - | - | - |
| reg_clk | 3283 | - | - | - | - | - |
| reg_clk | 2736 | - | - | - | - | - |
| reg_clk | 2189 | - | - | - | - | - |
| reg_clk | 1641 | - | - | - | - | - |
| reg_clk | 1094 | - | - | - | - | - |
| reg_clk | 547 | - | - | - | - | - |
| reg_clk | 0 | - | - | 1.138 (85) | - | - |

Earliest and latest five registers of each clock at the slow corner:

| Clock | Pin | Gate | Cells above gate | Cells below | Latency buffers | x (um) | y (um) | Slow late (ns) |
|---|---|---|---|---|---|---|---|---|
| clk | u_output.g_lane\[2\].valid_age\[1\]$_DFF_PN0_/CLK | none | 16 | 0 | 5 | 2204 | 2650 | 2.889 |
| clk | u_output.g_lane\[2\].valid_age\[0\]$_DFF_PN0_/CLK | none | 16 | 0 | 5 | 2187 | 2650 | 2.889 |
| clk | u_output.g_lane\[2\].valid_age\[2\]$_DFF_PN0_/CLK | none | 16 | 0 | 5 | 2213 | 2646 | 2.889 |
| clk | g_column\[2\].u_column_stage.est_data\[8\]$_DFF_P_/CLK | none | 16 | 0 | 5 | 2187 | 2672 | 2.889 |
| clk | u_output.g_lane\[2\].valid_age\[3\]$_DFF_PN0_/CLK | none | 16 | 0 | 5 | 2222 | 2642 | 2.889 |
| clk | u_estimator.u_sums.g_accumulator\[14\].value\[1\]$_DFF_P_/CLK | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 11 | 6 | 2 | 2187 | 2075 | 3.479 |
| clk | u_estimator.u_sums.g_accumulator\[14\].value\[19\]$_DFF_P_/CLK | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 11 | 6 | 2 | 2274 | 2155 | 3.479 |
| clk | u_estimator.u_sums.g_accumulator\[14\].value\[15\]$_DFF_P_/CLK | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 11 | 6 | 2 | 2308 | 2155 | 3.479 |
| clk | u_estimator.u_sums.g_accumulator\[14\].value\[28\]$_DFF_P_/CLK | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 11 | 6 | 2 | 2316 | 2045 | 3.480 |
| clk | u_estimator.u_sums.g_accumulator\[14\].value\[30\]$_DFF_P_/CLK | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 11 | 6 | 2 | 2344 | 2000 | 3.481 |
| reg_clk | u_reg_port.reg_rdata\[27\]$_DFF_PN0_/CLK | u_reg_port.u_rdata_gate.u_cell | 5 | 2 | 2 | 1220 | 53 | 1.090 |
| reg_clk | u_reg_port.reg_rdata\[26\]$_DFF_PN0_/CLK | u_reg_port.u_rdata_gate.u_cell | 5 | 2 | 2 | 1227 | 49 | 1.090 |
| reg_clk | u_reg_port.reg_rdata\[31\]$_DFF_PN0_/CLK | u_reg_port.u_rdata_gate.u_cell | 5 | 2 | 2 | 1228 | 57 | 1.090 |
| reg_clk | u_reg_port.reg_rdata\[2\]$_DFF_PN0_/CLK | u_reg_port.u_rdata_gate.u_cell | 5 | 2 | 2 | 1171 | 30 | 1.090 |
| reg_clk | u_reg_port.reg_rdata\[24\]$_DFF_PN0_/CLK | u_reg_port.u_rdata_gate.u_cell | 5 | 2 | 2 | 1170 | 34 | 1.090 |
| reg_clk | u_reg_port.settle\[1\]$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1183 | 45 | 1.250 |
| reg_clk | u_reg_port.u_core_reset_sync.rst_out_n$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1185 | 113 | 1.250 |
| reg_clk | u_reg_port.u_ack_sync.q$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1191 | 117 | 1.250 |
| reg_clk | u_reg_port.u_core_reset_sync.stage1$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1175 | 110 | 1.250 |
| reg_clk | u_reg_port.u_ack_sync.stage1$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1194 | 121 | 1.251 |

| Memory clock pin | Gate | Tree cells | Slow early | Slow late | Fast early | Fast late |
|---|---|---|---|---|---|---|
| u_estimator.u_integrator.u_ram.u_ram/A_CLK | none | 17 | 2.981 | 3.294 | 1.322 | 1.461 |

## Partition clock pins

The partition's insertion delay is its timing view's min and max clock tree path; its registers see the pin's arrival plus that delay.

| Pin | Corner | Early arrival (ns) | Late arrival (ns) | View insertion (ns) | Partition registers, late (ns) |
|---|---|---|---|---|---|
| u_band_a/clk | slow | 1.029 | 1.137 | 1.871 to 2.295 | 3.008 to 3.433 |
| u_band_a/clk | fast | 0.454 | 0.501 | 0.860 to 1.059 | 1.361 to 1.560 |
| u_band_b/clk | slow | 0.982 | 1.086 | 1.871 to 2.295 | 2.956 to 3.381 |
| u_band_b/clk | fast | 0.429 | 0.474 | 0.860 to 1.059 | 1.334 to 1.533 |
| u_band_c/clk | slow | 1.049 | 1.159 | 1.871 to 2.295 | 3.030 to 3.455 |
| u_band_c/clk | fast | 0.458 | 0.507 | 0.860 to 1.059 | 1.366 to 1.566 |
| u_band_d/clk | slow | 0.913 | 1.009 | 1.871 to 2.295 | 2.880 to 3.305 |
| u_band_d/clk | fast | 0.411 | 0.454 | 0.860 to 1.059 | 1.314 to 1.514 |

## Partition interfaces

Paths into a partition's data inputs and from its data outputs (scan ports left out), one a pin or endpoint. Setup is timed at the slow corner and hold at the fast one. The top side is the late clock arrival at the top's registers on those paths; the partition side is its clock pin's late arrival plus the view's insertion delay.

| Partition | Direction | Worst setup (ns) | Worst hold (ns) | Paths | Top registers | Top side slow (ns) | Partition side slow (ns) | Top side fast (ns) | Partition side fast (ns) |
|---|---|---|---|---|---|---|---|---|---|
| u_band_a | into | 2.866 | 0.321 | 60 | 61 | 3.101 to 3.348 | 3.008 to 3.433 | 1.409 to 1.450 | 1.361 to 1.560 |
| u_band_a | from | 4.360 | 0.176 | 58 | 57 | 3.080 to 3.206 | 3.008 to 3.433 | 1.398 to 1.450 | 1.361 to 1.560 |
| u_band_b | into | 2.091 | 0.376 | 60 | 61 | 3.101 to 3.378 | 2.956 to 3.381 | 1.409 to 1.488 | 1.334 to 1.533 |
| u_band_b | from | 4.653 | 0.170 | 58 | 57 | 3.106 to 3.363 | 2.956 to 3.381 | 1.409 to 1.488 | 1.334 to 1.533 |
| u_band_c | into | 1.430 | 0.285 | 60 | 61 | 2.902 to 3.385 | 3.030 to 3.455 | 1.315 to 1.474 | 1.366 to 1.566 |
| u_band_c | from | 2.989 | 0.260 | 58 | 57 | 2.889 to 3.199 | 3.030 to 3.455 | 1.310 to 1.438 | 1.366 to 1.566 |
| u_band_d | into | 0.646 | 0.576 | 60 | 62 | 2.902 to 3.347 | 2.880 to 3.305 | 1.307 to 1.463 | 1.314 to 1.514 |
| u_band_d | from | 2.936 | 0.311 | 58 | 57 | 2.921 to 3.088 | 2.880 to 3.305 | 1.321 to 1.409 | 1.314 to 1.514 |

## Tree cells

Cells reached from a clock port through clock nets. A dummy load is a cell on a clock net whose output is left open (the tree builder's clkload cells).

| Kind | Cells | Area (um2) | Masters |
|---|---|---|---|
| Clock buffers | 1531 | 69446 | sg13g2_buf_16 1531 |
| Clock gates | 196 | 6046 | sg13g2_slgcp_1 196 |
| Pad cells (clkpad_) | 967 | 8838 | sg13g2_dlygate4sd3_1 9, sg13g2_buf_2 958 |
| Antenna diodes on clock nets | 45 | 245 | sg13g2_antennanp 45 |

| Repair buffers | Cells | Area (um2) | Masters |
|---|---|---|---|
| ECO buffers (eco_drive_) | 68 | 987 | sg13g2_buf_4 68 |
| ECO buffers (eco_load_) | 14 | 203 | sg13g2_buf_4 14 |
| Hold buffers added after the tree stage | 247 | 4033 | sg13g2_dlygate4sd3_1 247 |
| Hold buffers from the tree stage | 202 | 3299 | sg13g2_dlygate4sd3_1 202 |

## Clock power

Typical corner, sign-off's activity file build/signoff/retezat_sfc/activity/activity.tcl. Groups are report_power's; the tree's kinds sum instance_power over their cells, with the switching power of the nets that they drive.
The partitions count as macros through their timing views, which carry no power, so their own power is not in these figures.

| Group | Internal (mW) | Switching (mW) | Leakage (mW) | Total (mW) |
|---|---|---|---|---|
| Clock | 11.532 | 6.294 | 0.004 | 17.831 |
| Sequential | 15.984 | 1.149 | 0.009 | 17.142 |
| Combinational | 2.065 | 5.199 | 0.007 | 7.271 |
| Macro | 3.932 | 0.000 | 0.000 | 3.932 |
| Total | 33.513 | 12.643 | 0.020 | 46.176 |
| Clock buffers | 10.147 | 5.680 | 0.004 | 15.831 |
| Pad cells (clkpad_) | 0.881 | 0.557 | 0.000 | 1.438 |
| Clock gates | 0.504 | 0.058 | 0.000 | 0.562 |
