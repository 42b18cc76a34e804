# run release-1.0, commit fedb986: make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--release RUN=release-1.0
# written by scripts/record_run.py from the build folder's reports

# Clock trees of retezat_sfc

Database build/retezat_sfc/6_final.odb, mode func. Parasitics: SPEF build/signoff/retezat_sfc/parasitics/{pvt}.spef at each corner (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C). Power: sign-off's activity file build/signoff/retezat_sfc/activity/activity.tcl.
Hold buffers are told apart by the tree stage's database build/retezat_sfc/5_cts.odb.
The report took 42 s.

## Register latency

Arrival of the rising clock edge at the register clock pins, derates included. Spread is the latest late arrival less the earliest early one, as in the layout figures; late spread and the percentiles use late arrivals only.
The memories' clock pins count among the registers, as all_registers returns them.

| Clock | Corner | Registers | Min early (ns) | Max late (ns) | Spread (ns) | Min late (ns) | Late spread (ns) | 1% | 5% | 50% | 95% | 99% | 1% to 99% (ns) |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| clk | slow | 6637 | 2.648 | 3.507 | 0.859 | 2.927 | 0.580 | 3.046 | 3.160 | 3.321 | 3.412 | 3.454 | 0.409 |
| clk | fast | 6637 | 1.205 | 1.657 | 0.451 | 1.332 | 0.325 | 1.378 | 1.417 | 1.475 | 1.567 | 1.607 | 0.230 |
| reg_clk | slow | 83 | 0.996 | 1.327 | 0.331 | 1.101 | 0.227 | 1.101 | 1.101 | 1.118 | 1.327 | 1.327 | 0.226 |
| reg_clk | fast | 83 | 0.423 | 0.552 | 0.128 | 0.468 | 0.084 | 0.468 | 0.469 | 0.485 | 0.551 | 0.552 | 0.083 |

Late arrivals in bins of 0.05 ns (lower edge, registers):

- clk at slow: 2.90 32, 3.00 61, 3.05 95, 3.10 93, 3.15 988, 3.20 618, 3.25 955, 3.30 1887, 3.35 1310, 3.40 515, 3.45 77, 3.50 6
- clk at fast: 1.30 32, 1.35 156, 1.40 1831, 1.45 2922, 1.50 1142, 1.55 458, 1.60 78, 1.65 18
- reg_clk at slow: 1.10 52, 1.15 21, 1.30 10
- reg_clk at fast: 0.45 52, 0.50 21, 0.55 10

## Latency by branch

Tree cells are counted from the clock port to the register, the gate included; latency buffers are the tree builder's delaybuf_ cells and the top's clkpad_ cells on the way. Latencies are late arrivals.

| Clock | Gated | Tree cells | Latency buffers | Registers | Slow min | Slow mean | Slow max | Fast min | Fast mean | Fast max |
|---|---|---|---|---|---|---|---|---|---|---|
| clk | yes | 15 | 2 | 174 | 3.134 | 3.188 | 3.264 | 1.419 | 1.447 | 1.483 |
| clk | yes | 15 | 3 | 96 | 2.927 | 3.097 | 3.202 | 1.332 | 1.399 | 1.440 |
| clk | no | 16 | 5 | 112 | 3.156 | 3.177 | 3.211 | 1.418 | 1.435 | 1.453 |
| clk | yes | 16 | 3 | 88 | 3.043 | 3.105 | 3.235 | 1.375 | 1.404 | 1.461 |
| clk | yes | 16 | 5 | 112 | 3.201 | 3.219 | 3.233 | 1.401 | 1.413 | 1.419 |
| clk | yes | 16 | 4 | 32 | 3.080 | 3.087 | 3.091 | 1.389 | 1.395 | 1.400 |
| clk | no | 17 | 6 | 198 | 3.004 | 3.181 | 3.271 | 1.356 | 1.420 | 1.459 |
| clk | no | 17 | 7 | 116 | 3.207 | 3.263 | 3.273 | 1.422 | 1.428 | 1.437 |
| clk | yes | 17 | 2 | 427 | 3.167 | 3.199 | 3.302 | 1.413 | 1.428 | 1.534 |
| clk | yes | 17 | 1 | 12 | 3.317 | 3.321 | 3.325 | 1.557 | 1.559 | 1.560 |
| clk | no | 18 | 8 | 67 | 3.083 | 3.325 | 3.353 | 1.390 | 1.458 | 1.470 |
| clk | yes | 18 | 3 | 788 | 3.268 | 3.364 | 3.474 | 1.457 | 1.535 | 1.605 |
| clk | yes | 18 | 2 | 366 | 3.338 | 3.407 | 3.507 | 1.532 | 1.581 | 1.657 |
| clk | yes | 18 | 4 | 20 | 3.180 | 3.222 | 3.253 | 1.434 | 1.467 | 1.491 |
| clk | no | 18 | 9 | 5 | 3.275 | 3.275 | 3.276 | 1.429 | 1.430 | 1.430 |
| clk | no | 18 | 10 | 1 | 3.257 | 3.257 | 3.257 | 1.420 | 1.420 | 1.420 |
| clk | yes | 19 | 1 | 168 | 3.318 | 3.341 | 3.380 | 1.494 | 1.506 | 1.522 |
| clk | no | 19 | 6 | 203 | 3.162 | 3.306 | 3.391 | 1.412 | 1.465 | 1.499 |
| clk | yes | 19 | 5 | 655 | 3.139 | 3.218 | 3.426 | 1.416 | 1.450 | 1.520 |
| clk | yes | 19 | 4 | 42 | 3.215 | 3.313 | 3.352 | 1.452 | 1.519 | 1.544 |
| clk | yes | 19 | 6 | 38 | 3.197 | 3.324 | 3.355 | 1.434 | 1.531 | 1.554 |
| clk | no | 19 | 7 | 13 | 3.237 | 3.248 | 3.257 | 1.435 | 1.439 | 1.443 |
| clk | yes | 20 | 4 | 12 | 3.254 | 3.283 | 3.312 | 1.444 | 1.454 | 1.464 |
| clk | yes | 20 | 6 | 107 | 3.183 | 3.228 | 3.309 | 1.439 | 1.458 | 1.494 |
| clk | yes | 20 | 7 | 8 | 3.174 | 3.175 | 3.176 | 1.425 | 1.427 | 1.428 |
| clk | no | 21 | 9 | 147 | 3.236 | 3.245 | 3.258 | 1.452 | 1.461 | 1.468 |
| clk | yes | 21 | 5 | 602 | 3.263 | 3.332 | 3.392 | 1.447 | 1.489 | 1.507 |
| clk | yes | 21 | 8 | 64 | 3.240 | 3.258 | 3.278 | 1.418 | 1.435 | 1.457 |
| clk | yes | 21 | 7 | 8 | 3.252 | 3.253 | 3.254 | 1.448 | 1.448 | 1.450 |
| clk | yes | 21 | 6 | 787 | 3.210 | 3.317 | 3.412 | 1.417 | 1.466 | 1.508 |
| clk | no | 22 | 9 | 502 | 3.342 | 3.389 | 3.445 | 1.466 | 1.497 | 1.535 |
| clk | yes | 22 | 9 | 20 | 3.303 | 3.306 | 3.309 | 1.453 | 1.456 | 1.458 |
| clk | yes | 22 | 7 | 510 | 3.269 | 3.335 | 3.413 | 1.446 | 1.473 | 1.507 |
| clk | no | 23 | 10 | 75 | 3.339 | 3.348 | 3.353 | 1.466 | 1.475 | 1.479 |
| clk | no | 23 | 11 | 62 | 3.376 | 3.388 | 3.397 | 1.475 | 1.487 | 1.500 |
| reg_clk | yes | 7 | 1 | 20 | 1.101 | 1.105 | 1.113 | 0.468 | 0.472 | 0.480 |
| reg_clk | yes | 7 | 0 | 21 | 1.167 | 1.173 | 1.187 | 0.529 | 0.534 | 0.542 |
| reg_clk | yes | 8 | 2 | 32 | 1.115 | 1.117 | 1.119 | 0.483 | 0.485 | 0.487 |
| reg_clk | no | 10 | 6 | 10 | 1.327 | 1.327 | 1.327 | 0.551 | 0.551 | 0.552 |

Each clock gate's registers, earliest mean first. Cells above the gate count from the port; cells below, from the gate to the register.

| Clock | Gate | Registers | Gate at (um) | Cells above | Cells below | GCLK slow (ns) | GCLK fast (ns) | Slow min | Slow mean | Slow max | Fast min | Fast mean | Fast max |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| reg_clk | u_reg_port.u_rdata_gate.u_cell | 32 | 1210, 45 | 5 | 2 | 0.815 | 0.355 | 1.115 | 1.117 | 1.119 | 0.483 | 0.485 | 0.487 |
| reg_clk | u_reg_port.u_hold_gate.u_cell | 41 | 1220, 72 | 3 | 3 | 0.577 | 0.256 | 1.101 | 1.140 | 1.187 | 0.468 | 0.504 | 0.542 |
| reg_clk | none | 10 |  | 10 | 0 | - | - | 1.327 | 1.327 | 1.327 | 0.551 | 0.551 | 0.552 |
| clk | u_output.g_lane\[3\].u_port_gate.u_cell | 32 | 2352, 3398 | 12 | 2 | 2.612 | 1.192 | 2.927 | 2.931 | 2.935 | 1.332 | 1.335 | 1.337 |
| clk | u_output.g_lane\[2\].u_port_gate.u_cell | 32 | 2246, 2601 | 13 | 2 | 2.747 | 1.250 | 3.043 | 3.047 | 3.049 | 1.375 | 1.379 | 1.381 |
| clk | u_output.g_lane\[2\].u_sample_gate.u_cell | 32 | 2187, 2548 | 13 | 2 | 2.756 | 1.253 | 3.069 | 3.070 | 3.071 | 1.388 | 1.390 | 1.391 |
| clk | u_output.g_lane\[3\].u_sample_gate.u_cell | 32 | 2194, 3829 | 13 | 2 | 2.759 | 1.253 | 3.080 | 3.087 | 3.091 | 1.389 | 1.395 | 1.400 |
| clk | u_estimator.u_integrator.u_word_gate.u_cell | 32 | 2205, 684 | 12 | 2 | 2.821 | 1.285 | 3.134 | 3.139 | 3.143 | 1.419 | 1.424 | 1.429 |
| clk | u_estimator.u_integrator.g_band\[1\].g_beat\[2\].u_gate.u_cell | 16 | 2233, 91 | 16 | 2 | 2.807 | 1.276 | 3.139 | 3.143 | 3.146 | 1.416 | 1.420 | 1.424 |
| clk | u_estimator.u_sums.u_close_gate.u_cell | 20 | 2188, 733 | 12 | 2 | 2.829 | 1.287 | 3.141 | 3.147 | 3.150 | 1.421 | 1.427 | 1.431 |
| clk | u_estimator.u_integrator.g_band\[0\].g_beat\[3\].u_gate.u_cell | 16 | 2237, 79 | 16 | 2 | 2.812 | 1.279 | 3.144 | 3.149 | 3.151 | 1.418 | 1.423 | 1.425 |
| clk | u_estimator.u_integrator.g_band\[2\].g_beat\[1\].u_gate.u_cell | 16 | 2240, 76 | 16 | 2 | 2.807 | 1.278 | 3.144 | 3.149 | 3.157 | 1.421 | 1.426 | 1.433 |
| clk | u_estimator.u_integrator.g_band\[3\].g_beat\[0\].u_gate.u_cell | 16 | 2232, 45 | 16 | 2 | 2.814 | 1.280 | 3.151 | 3.153 | 3.157 | 1.423 | 1.426 | 1.428 |
| clk | u_output.g_lane\[1\].u_port_gate.u_cell | 32 | 2352, 2208 | 12 | 2 | 2.856 | 1.290 | 3.160 | 3.162 | 3.165 | 1.422 | 1.424 | 1.426 |
| clk | u_estimator.u_integrator.g_band\[0\].g_beat\[1\].u_gate.u_cell | 16 | 2234, 68 | 16 | 2 | 2.813 | 1.280 | 3.160 | 3.163 | 3.165 | 1.429 | 1.432 | 1.434 |
| clk | u_estimator.u_integrator.g_band\[1\].g_beat\[0\].u_gate.u_cell | 16 | 2232, 49 | 16 | 2 | 2.818 | 1.282 | 3.162 | 3.165 | 3.167 | 1.428 | 1.432 | 1.435 |
| clk | u_estimator.u_integrator.g_band\[3\].g_beat\[1\].u_gate.u_cell | 16 | 2237, 110 | 16 | 2 | 2.838 | 1.288 | 3.162 | 3.167 | 3.174 | 1.424 | 1.429 | 1.434 |
| clk | u_estimator.u_integrator.g_band\[3\].g_beat\[3\].u_gate.u_cell | 16 | 2237, 106 | 16 | 2 | 2.838 | 1.287 | 3.160 | 3.167 | 3.174 | 1.424 | 1.429 | 1.434 |
| clk | u_output.g_lane\[0\].u_sample_gate.u_cell | 32 | 2191, 862 | 12 | 2 | 2.827 | 1.286 | 3.163 | 3.167 | 3.175 | 1.438 | 1.439 | 1.441 |
| clk | u_estimator.u_sums.g_running\[11\].u_out_gate.u_cell | 13 | 772, 193 | 14 | 2 | 2.876 | 1.290 | 3.167 | 3.171 | 3.174 | 1.413 | 1.417 | 1.419 |
| clk | u_estimator.u_sums.g_running\[11\].u_res_gate.u_cell | 12 | 739, 189 | 14 | 2 | 2.886 | 1.296 | 3.173 | 3.173 | 3.175 | 1.417 | 1.418 | 1.419 |
| clk | u_estimator.u_integrator.g_band\[1\].g_beat\[1\].u_gate.u_cell | 16 | 2237, 94 | 16 | 2 | 2.841 | 1.289 | 3.164 | 3.174 | 3.185 | 1.424 | 1.431 | 1.438 |
| clk | u_estimator.u_integrator.g_select\[1\].u_select_gate.u_cell | 8 | 2252, 491 | 17 | 2 | 2.876 | 1.299 | 3.174 | 3.175 | 3.176 | 1.425 | 1.427 | 1.428 |
| clk | u_estimator.u_sums.g_running\[6\].u_out_gate.u_cell | 13 | 833, 174 | 14 | 2 | 2.881 | 1.291 | 3.174 | 3.176 | 3.178 | 1.419 | 1.420 | 1.421 |
| clk | u_estimator.u_sums.g_running\[0\].u_out_gate.u_cell | 13 | 776, 159 | 14 | 2 | 2.883 | 1.292 | 3.176 | 3.177 | 3.179 | 1.417 | 1.418 | 1.419 |
| clk | u_estimator.u_sums.g_running\[15\].u_out_gate.u_cell | 13 | 827, 197 | 14 | 2 | 2.885 | 1.294 | 3.177 | 3.179 | 3.181 | 1.419 | 1.421 | 1.423 |
| clk | u_estimator.u_sums.g_running\[1\].u_out_gate.u_cell | 13 | 774, 189 | 14 | 2 | 2.880 | 1.291 | 3.178 | 3.180 | 3.182 | 1.418 | 1.420 | 1.421 |
| clk | u_estimator.u_sums.g_running\[4\].u_res_gate.u_cell | 12 | 684, 208 | 14 | 2 | 2.888 | 1.294 | 3.179 | 3.180 | 3.182 | 1.417 | 1.418 | 1.420 |
| clk | u_estimator.u_sums.g_running\[15\].u_res_gate.u_cell | 12 | 741, 215 | 14 | 2 | 2.885 | 1.292 | 3.179 | 3.181 | 3.184 | 1.417 | 1.420 | 1.422 |
| clk | u_estimator.u_sums.g_running\[12\].u_out_gate.u_cell | 13 | 831, 215 | 14 | 2 | 2.888 | 1.295 | 3.180 | 3.182 | 3.183 | 1.420 | 1.422 | 1.423 |
| clk | u_estimator.u_sums.g_running\[12\].u_res_gate.u_cell | 12 | 734, 227 | 14 | 2 | 2.889 | 1.294 | 3.181 | 3.182 | 3.183 | 1.418 | 1.420 | 1.421 |
| clk | u_estimator.u_sums.g_running\[7\].u_res_gate.u_cell | 12 | 711, 215 | 14 | 2 | 2.886 | 1.293 | 3.180 | 3.182 | 3.184 | 1.419 | 1.421 | 1.422 |
| clk | u_estimator.u_sums.g_running\[3\].u_res_gate.u_cell | 12 | 723, 185 | 14 | 2 | 2.887 | 1.294 | 3.180 | 3.183 | 3.184 | 1.420 | 1.422 | 1.423 |
| clk | u_estimator.u_sums.g_running\[7\].u_out_gate.u_cell | 13 | 827, 189 | 14 | 2 | 2.884 | 1.292 | 3.182 | 3.183 | 3.184 | 1.422 | 1.423 | 1.423 |
| clk | u_estimator.u_sums.g_running\[9\].u_res_gate.u_cell | 12 | 760, 200 | 14 | 2 | 2.887 | 1.297 | 3.180 | 3.183 | 3.186 | 1.423 | 1.424 | 1.425 |
| clk | u_estimator.u_integrator.g_band\[3\].g_beat\[2\].u_gate.u_cell | 16 | 2242, 98 | 16 | 2 | 2.849 | 1.289 | 3.183 | 3.185 | 3.189 | 1.432 | 1.433 | 1.435 |
| clk | u_estimator.u_sums.g_running\[3\].u_out_gate.u_cell | 13 | 772, 178 | 14 | 2 | 2.881 | 1.291 | 3.182 | 3.185 | 3.187 | 1.422 | 1.423 | 1.424 |
| clk | u_estimator.u_sums.g_running\[8\].u_res_gate.u_cell | 12 | 756, 193 | 14 | 2 | 2.890 | 1.298 | 3.184 | 3.185 | 3.186 | 1.424 | 1.425 | 1.426 |
| clk | u_estimator.u_sums.g_running\[14\].u_res_gate.u_cell | 12 | 739, 208 | 14 | 2 | 2.889 | 1.294 | 3.185 | 3.186 | 3.187 | 1.420 | 1.421 | 1.421 |
| clk | u_estimator.u_integrator.g_band\[2\].g_beat\[2\].u_gate.u_cell | 16 | 2262, 64 | 17 | 2 | 2.865 | 1.303 | 3.183 | 3.187 | 3.192 | 1.439 | 1.441 | 1.443 |
| clk | u_estimator.u_sums.g_running\[14\].u_out_gate.u_cell | 13 | 827, 200 | 14 | 2 | 2.892 | 1.295 | 3.187 | 3.187 | 3.188 | 1.423 | 1.423 | 1.425 |
| clk | u_estimator.u_integrator.u_u2_gate.u_cell | 90 | 2207, 495 | 13 | 5 | 2.440 | 1.118 | 3.173 | 3.188 | 3.216 | 1.428 | 1.437 | 1.453 |
| clk | u_estimator.u_sums.g_running\[10\].u_res_gate.u_cell | 12 | 747, 189 | 14 | 2 | 2.891 | 1.297 | 3.186 | 3.188 | 3.191 | 1.424 | 1.425 | 1.426 |
| clk | u_estimator.u_sums.g_running\[13\].u_out_gate.u_cell | 13 | 820, 204 | 14 | 2 | 2.889 | 1.296 | 3.184 | 3.188 | 3.192 | 1.422 | 1.424 | 1.426 |
| clk | u_estimator.u_sums.g_running\[2\].u_out_gate.u_cell | 13 | 772, 181 | 14 | 2 | 2.888 | 1.293 | 3.187 | 3.188 | 3.189 | 1.422 | 1.423 | 1.423 |
| clk | u_estimator.u_sums.g_running\[5\].u_out_gate.u_cell | 13 | 819, 185 | 14 | 2 | 2.883 | 1.292 | 3.188 | 3.188 | 3.189 | 1.423 | 1.424 | 1.425 |
| clk | u_estimator.u_sums.g_running\[5\].u_res_gate.u_cell | 12 | 692, 204 | 14 | 2 | 2.892 | 1.294 | 3.186 | 3.188 | 3.190 | 1.420 | 1.421 | 1.422 |
| clk | u_estimator.u_sums.g_running\[2\].u_res_gate.u_cell | 12 | 731, 189 | 14 | 2 | 2.889 | 1.295 | 3.191 | 3.192 | 3.194 | 1.424 | 1.425 | 1.425 |
| clk | u_estimator.u_integrator.g_band\[1\].g_beat\[3\].u_gate.u_cell | 16 | 2233, 102 | 16 | 2 | 2.856 | 1.292 | 3.187 | 3.194 | 3.202 | 1.432 | 1.436 | 1.441 |
| clk | u_estimator.u_sums.g_running\[0\].u_res_gate.u_cell | 12 | 706, 185 | 14 | 2 | 2.891 | 1.295 | 3.193 | 3.195 | 3.197 | 1.425 | 1.426 | 1.427 |
| clk | u_estimator.u_sums.g_running\[13\].u_res_gate.u_cell | 12 | 736, 193 | 14 | 2 | 2.896 | 1.298 | 3.193 | 3.195 | 3.198 | 1.425 | 1.426 | 1.427 |
| clk | u_estimator.u_sums.g_running\[6\].u_res_gate.u_cell | 12 | 715, 185 | 14 | 2 | 2.897 | 1.297 | 3.194 | 3.197 | 3.199 | 1.424 | 1.426 | 1.427 |
| clk | u_output.g_lane\[1\].u_sample_gate.u_cell | 32 | 2187, 1901 | 12 | 2 | 2.870 | 1.294 | 3.195 | 3.198 | 3.202 | 1.433 | 1.436 | 1.440 |
| clk | u_estimator.u_integrator.u_late_gate.u_cell | 32 | 2237, 30 | 14 | 4 | 2.541 | 1.166 | 3.145 | 3.200 | 3.279 | 1.417 | 1.450 | 1.503 |
| clk | u_estimator.u_sums.g_running\[4\].u_out_gate.u_cell | 13 | 842, 170 | 14 | 2 | 2.894 | 1.297 | 3.197 | 3.200 | 3.202 | 1.426 | 1.428 | 1.429 |
| clk | u_estimator.u_integrator.u_u3_gate.u_cell | 58 | 2223, 873 | 12 | 2 | 2.825 | 1.286 | 3.190 | 3.201 | 3.210 | 1.442 | 1.453 | 1.463 |
| clk | u_estimator.u_sums.g_running\[1\].u_res_gate.u_cell | 12 | 713, 197 | 14 | 2 | 2.892 | 1.295 | 3.200 | 3.204 | 3.207 | 1.427 | 1.428 | 1.429 |
| clk | u_input.g_lane\[1\].u_window_gate.u_cell | 28 | 53, 2045 | 13 | 2 | 2.908 | 1.277 | 3.201 | 3.205 | 3.207 | 1.401 | 1.405 | 1.406 |
| clk | u_estimator.u_integrator.u_sub_gate.u_cell | 16 | 2194, 49 | 17 | 2 | 2.924 | 1.327 | 3.205 | 3.207 | 3.208 | 1.448 | 1.449 | 1.450 |
| clk | u_estimator.u_integrator.g_band\[2\].g_beat\[0\].u_gate.u_cell | 16 | 2227, 53 | 17 | 2 | 2.871 | 1.303 | 3.204 | 3.208 | 3.212 | 1.448 | 1.448 | 1.449 |
| clk | u_input.g_lane\[3\].u_window_gate.u_cell | 28 | 51, 3296 | 13 | 2 | 2.893 | 1.272 | 3.206 | 3.211 | 3.214 | 1.411 | 1.416 | 1.419 |
| clk | u_estimator.u_integrator.g_band\[0\].g_beat\[0\].u_gate.u_cell | 16 | 2256, 49 | 17 | 2 | 2.865 | 1.302 | 3.214 | 3.217 | 3.222 | 1.453 | 1.456 | 1.460 |
| clk | u_estimator.u_integrator.g_band\[0\].g_beat\[2\].u_gate.u_cell | 16 | 2230, 64 | 17 | 2 | 2.876 | 1.305 | 3.217 | 3.221 | 3.224 | 1.451 | 1.453 | 1.455 |
| clk | u_estimator.u_integrator.g_select\[4\].u_select_gate.u_cell | 8 | 2344, 748 | 13 | 2 | 2.944 | 1.334 | 3.225 | 3.226 | 3.228 | 1.454 | 1.455 | 1.456 |
| clk | u_input.g_lane\[2\].u_window_gate.u_cell | 28 | 51, 2499 | 13 | 2 | 2.928 | 1.285 | 3.226 | 3.228 | 3.230 | 1.413 | 1.416 | 1.417 |
| clk | u_input.g_lane\[0\].u_window_gate.u_cell | 28 | 49, 1225 | 13 | 2 | 2.932 | 1.287 | 3.230 | 3.232 | 3.233 | 1.413 | 1.415 | 1.417 |
| clk | u_estimator.u_integrator.g_select\[3\].u_select_gate.u_cell | 8 | 2336, 748 | 13 | 2 | 2.941 | 1.334 | 3.232 | 3.233 | 3.234 | 1.457 | 1.458 | 1.458 |
| clk | u_estimator.u_integrator.g_select\[0\].u_select_gate.u_cell | 8 | 2218, 654 | 13 | 2 | 2.948 | 1.338 | 3.233 | 3.234 | 3.235 | 1.459 | 1.460 | 1.461 |
| clk | u_estimator.u_integrator.g_select\[2\].u_select_gate.u_cell | 8 | 2304, 454 | 18 | 2 | 2.971 | 1.342 | 3.241 | 3.241 | 3.242 | 1.456 | 1.456 | 1.457 |
| clk | u_output.g_lane\[0\].u_port_gate.u_cell | 32 | 2356, 1648 | 11 | 3 | 2.681 | 1.219 | 3.250 | 3.259 | 3.264 | 1.471 | 1.477 | 1.483 |
| clk | u_estimator.u_integrator.u_memory_gate.u_cell | 64 | 1795, 284 | 17 | 3 | 2.733 | 1.211 | 3.240 | 3.260 | 3.278 | 1.418 | 1.434 | 1.450 |
| clk | u_estimator.u_sums.u_sum_gate.u_cell | 51 | 2195, 537 | 13 | 4/5 | 2.437 | 1.117 | 3.180 | 3.260 | 3.343 | 1.434 | 1.486 | 1.558 |
| clk | u_reg_file.g_carrier\[13\].u_req_gain.u_clock_gate.u_cell | 12 | 1074, 261 | 14 | 2 | 2.937 | 1.308 | 3.259 | 3.261 | 3.263 | 1.444 | 1.447 | 1.448 |
| clk | u_reg_file.g_carrier\[0\].u_req_gain.u_clock_gate.u_cell | 12 | 1066, 234 | 14 | 2 | 2.939 | 1.309 | 3.258 | 3.264 | 3.271 | 1.444 | 1.447 | 1.450 |
| clk | u_estimator.u_limiter.g_carrier\[15\].u_isolation_gate.u_cell | 13 | 1169, 94 | 18 | 2 | 2.951 | 1.300 | 3.263 | 3.265 | 3.267 | 1.433 | 1.435 | 1.437 |
| clk | u_reg_file.g_carrier\[12\].u_req_gain.u_clock_gate.u_cell | 12 | 1078, 257 | 14 | 2 | 2.939 | 1.309 | 3.268 | 3.270 | 3.272 | 1.447 | 1.450 | 1.453 |
| clk | u_sample_sequencer.u_dropped_counter.u_clock_gate.u_cell | 16 | 1190, 287 | 19 | 2 | 2.977 | 1.321 | 3.269 | 3.271 | 3.272 | 1.446 | 1.448 | 1.450 |
| clk | u_estimator.u_limiter.g_carrier\[4\].u_isolation_gate.u_cell | 13 | 1166, 117 | 18 | 2 | 2.955 | 1.302 | 3.268 | 3.272 | 3.276 | 1.433 | 1.436 | 1.439 |
| clk | u_estimator.u_limiter.g_carrier\[12\].u_isolation_gate.u_cell | 13 | 1168, 102 | 18 | 2 | 2.953 | 1.301 | 3.272 | 3.273 | 3.275 | 1.436 | 1.437 | 1.438 |
| clk | u_estimator.u_sums.g_running\[9\].u_out_gate.u_cell | 13 | 779, 212 | 15 | 2 | 2.989 | 1.337 | 3.268 | 3.273 | 3.277 | 1.457 | 1.459 | 1.462 |
| clk | u_reg_file.g_carrier\[14\].u_req_gain.u_clock_gate.u_cell | 12 | 1070, 249 | 14 | 2 | 2.944 | 1.310 | 3.272 | 3.275 | 3.280 | 1.448 | 1.451 | 1.455 |
| clk | u_estimator.u_limiter.g_carrier\[14\].u_isolation_gate.u_cell | 13 | 1166, 106 | 18 | 2 | 2.962 | 1.304 | 3.272 | 3.276 | 3.278 | 1.434 | 1.437 | 1.440 |
| clk | u_estimator.u_integrator.g_band\[2\].g_beat\[3\].u_gate.u_cell | 16 | 2236, 83 | 16 | 3 | 2.804 | 1.276 | 3.275 | 3.277 | 3.280 | 1.474 | 1.475 | 1.476 |
| clk | u_estimator.u_limiter.g_carrier\[7\].u_isolation_gate.u_cell | 13 | 1168, 113 | 18 | 2 | 2.956 | 1.302 | 3.271 | 3.279 | 3.286 | 1.434 | 1.439 | 1.444 |
| clk | u_reg_file.g_band\[2\].u_carrier_map.u_clock_gate.u_cell | 32 | 1593, 242 | 18 | 2 | 2.928 | 1.304 | 3.274 | 3.279 | 3.283 | 1.452 | 1.456 | 1.460 |
| clk | u_estimator.u_limiter.g_carrier\[8\].u_state_gate.u_cell | 13 | 1187, 132 | 18 | 2/3 | 2.873 | 1.275 | 3.210 | 3.281 | 3.357 | 1.417 | 1.448 | 1.480 |
| clk | u_estimator.u_sums.u_previous_gate.u_cell | 46 | 2224, 971 | 14 | 4 | 2.530 | 1.162 | 3.172 | 3.281 | 3.352 | 1.430 | 1.499 | 1.544 |
| clk | u_reg_file.g_carrier\[4\].u_req_gain.u_clock_gate.u_cell | 12 | 1068, 299 | 19 | 2 | 2.951 | 1.311 | 3.279 | 3.281 | 3.284 | 1.450 | 1.452 | 1.455 |
| clk | u_reg_file.g_carrier\[6\].u_req_gain.u_clock_gate.u_cell | 12 | 1067, 291 | 19 | 2 | 2.950 | 1.311 | 3.277 | 3.282 | 3.285 | 1.448 | 1.453 | 1.456 |
| clk | u_reg_file.g_carrier\[7\].u_req_gain.u_clock_gate.u_cell | 12 | 1072, 268 | 19 | 2 | 2.951 | 1.312 | 3.282 | 3.283 | 3.289 | 1.450 | 1.453 | 1.455 |
| clk | u_sample_sequencer.u_empty_counter.u_clock_gate.u_cell | 16 | 1188, 284 | 19 | 2 | 2.986 | 1.323 | 3.284 | 3.284 | 3.286 | 1.451 | 1.452 | 1.453 |
| clk | u_reg_file.g_carrier\[3\].u_req_gain.u_clock_gate.u_cell | 12 | 1068, 272 | 19 | 2 | 2.960 | 1.315 | 3.278 | 3.285 | 3.291 | 1.450 | 1.453 | 1.455 |
| clk | u_reg_file.g_carrier\[10\].u_req_gain.u_clock_gate.u_cell | 12 | 1075, 253 | 14 | 2 | 2.945 | 1.310 | 3.288 | 3.290 | 3.292 | 1.456 | 1.458 | 1.460 |
| clk | u_reg_file.g_carrier\[5\].u_req_gain.u_clock_gate.u_cell | 12 | 1077, 299 | 19 | 2 | 2.951 | 1.311 | 3.287 | 3.290 | 3.292 | 1.453 | 1.457 | 1.460 |
| clk | u_estimator.u_limiter.g_carrier\[2\].u_linear_gate.u_cell | 27 | 1772, 23 | 18 | 2 | 2.914 | 1.294 | 3.278 | 3.292 | 3.305 | 1.450 | 1.461 | 1.468 |
| clk | u_reg_file.g_band\[0\].u_carrier_map.u_clock_gate.u_cell | 32 | 1588, 249 | 18 | 2 | 2.932 | 1.305 | 3.282 | 3.294 | 3.301 | 1.454 | 1.466 | 1.473 |
| clk | u_estimator.u_limiter.g_carrier\[10\].u_isolation_gate.u_cell | 13 | 1181, 147 | 19 | 2 | 2.978 | 1.321 | 3.291 | 3.295 | 3.298 | 1.454 | 1.456 | 1.458 |
| clk | u_estimator.u_sums.g_accumulator\[19\].u_gate.u_cell | 46 | 2187, 1138 | 12 | 5/6 | 2.312 | 1.071 | 3.157 | 3.296 | 3.369 | 1.423 | 1.512 | 1.570 |
| clk | u_estimator.u_limiter.g_carrier\[7\].u_linear_gate.u_cell | 27 | 1752, 23 | 18 | 2 | 2.917 | 1.294 | 3.280 | 3.297 | 3.308 | 1.448 | 1.462 | 1.472 |
| clk | u_reg_file.g_carrier\[2\].u_req_gain.u_clock_gate.u_cell | 12 | 1067, 276 | 19 | 2 | 2.964 | 1.315 | 3.288 | 3.298 | 3.308 | 1.454 | 1.458 | 1.461 |
| clk | u_reg_file.g_carrier\[15\].u_req_gain.u_clock_gate.u_cell | 12 | 1081, 227 | 18 | 2/3 | 2.897 | 1.283 | 3.218 | 3.300 | 3.383 | 1.420 | 1.454 | 1.487 |
| clk | u_reg_file.g_band\[1\].u_carrier_map.u_clock_gate.u_cell | 32 | 1605, 253 | 18 | 2 | 2.956 | 1.308 | 3.294 | 3.302 | 3.308 | 1.451 | 1.458 | 1.462 |
| clk | u_estimator.u_limiter.g_carrier\[4\].u_linear_gate.u_cell | 27 | 1774, 38 | 18 | 2 | 2.917 | 1.295 | 3.287 | 3.303 | 3.312 | 1.451 | 1.466 | 1.476 |
| clk | none | 1501 |  | 16/17/18/19/21/22/23 | 0 | - | - | 3.004 | 3.304 | 3.445 | 1.356 | 1.465 | 1.535 |
| clk | u_estimator.u_limiter.g_carrier\[11\].u_isolation_gate.u_cell | 13 | 1166, 121 | 18 | 2 | 2.973 | 1.306 | 3.298 | 3.304 | 3.309 | 1.444 | 1.448 | 1.450 |
| clk | u_estimator.u_limiter.g_carrier\[14\].u_state_gate.u_cell | 13 | 1186, 98 | 18 | 2 | 2.967 | 1.304 | 3.292 | 3.304 | 3.317 | 1.443 | 1.449 | 1.455 |
| clk | u_estimator.u_limiter.g_carrier\[12\].u_state_gate.u_cell | 13 | 1192, 83 | 18 | 2 | 2.970 | 1.306 | 3.294 | 3.305 | 3.315 | 1.443 | 1.448 | 1.453 |
| clk | u_reg_file.u_valid_frames.u_clock_gate.u_cell | 8 | 1294, 249 | 19 | 2 | 3.032 | 1.346 | 3.305 | 3.305 | 3.305 | 1.462 | 1.462 | 1.463 |
| clk | u_estimator.u_gain_gate.u_cell | 20 | 2150, 106 | 19 | 2 | 2.999 | 1.323 | 3.303 | 3.306 | 3.309 | 1.453 | 1.456 | 1.458 |
| clk | u_estimator.u_limiter.g_carrier\[11\].u_state_gate.u_cell | 13 | 1194, 98 | 18 | 2 | 2.960 | 1.302 | 3.295 | 3.308 | 3.321 | 1.444 | 1.450 | 1.457 |
| clk | u_estimator.u_limiter.g_carrier\[9\].u_state_gate.u_cell | 13 | 1193, 117 | 18 | 2 | 2.957 | 1.300 | 3.296 | 3.308 | 3.320 | 1.446 | 1.451 | 1.457 |
| clk | u_estimator.u_sums.g_accumulator\[28\].u_gate.u_cell | 46 | 2188, 1005 | 12 | 5/6 | 2.313 | 1.070 | 3.208 | 3.309 | 3.354 | 1.449 | 1.519 | 1.560 |
| clk | u_reg_file.u_step.u_clock_gate.u_cell | 8 | 1256, 215 | 19 | 2 | 3.032 | 1.345 | 3.308 | 3.309 | 3.310 | 1.463 | 1.464 | 1.465 |
| clk | u_reg_file.u_start_gain.u_clock_gate.u_cell | 12 | 1296, 144 | 19 | 2 | 3.022 | 1.343 | 3.307 | 3.311 | 3.314 | 1.464 | 1.466 | 1.468 |
| clk | u_reg_file.g_carrier\[1\].u_req_gain.u_clock_gate.u_cell | 12 | 1080, 193 | 18 | 2/3 | 2.898 | 1.284 | 3.234 | 3.312 | 3.390 | 1.425 | 1.457 | 1.490 |
| clk | u_reg_file.u_out_floor.u_clock_gate.u_cell | 12 | 1196, 159 | 19 | 2 | 3.027 | 1.343 | 3.312 | 3.312 | 3.312 | 1.465 | 1.466 | 1.466 |
| clk | u_estimator.u_limiter.g_carrier\[11\].u_linear_gate.u_cell | 27 | 1743, 23 | 18 | 2 | 2.924 | 1.297 | 3.294 | 3.314 | 3.328 | 1.455 | 1.472 | 1.483 |
| clk | u_estimator.u_limiter.g_carrier\[0\].u_linear_gate.u_cell | 27 | 1739, 15 | 18 | 2 | 2.928 | 1.298 | 3.300 | 3.315 | 3.334 | 1.454 | 1.466 | 1.478 |
| clk | u_estimator.u_sums.g_accumulator\[11\].u_gate.u_cell | 46 | 2188, 1108 | 12 | 5/6 | 2.321 | 1.073 | 3.211 | 3.315 | 3.387 | 1.443 | 1.515 | 1.571 |
| clk | u_estimator.u_sums.g_accumulator\[7\].u_gate.u_cell | 46 | 2241, 1096 | 11 | 6/7 | 2.192 | 1.015 | 3.203 | 3.315 | 3.406 | 1.436 | 1.519 | 1.584 |
| clk | u_estimator.u_limiter.g_carrier\[9\].u_isolation_gate.u_cell | 13 | 1176, 125 | 19 | 2 | 2.991 | 1.326 | 3.308 | 3.316 | 3.323 | 1.459 | 1.464 | 1.468 |
| clk | u_estimator.u_sums.g_accumulator\[23\].u_gate.u_cell | 46 | 2233, 1108 | 12 | 5/6 | 2.313 | 1.067 | 3.221 | 3.316 | 3.373 | 1.442 | 1.509 | 1.561 |
| clk | u_estimator.u_limiter.g_carrier\[15\].u_state_gate.u_cell | 13 | 1196, 79 | 18 | 2 | 2.969 | 1.306 | 3.307 | 3.319 | 3.331 | 1.448 | 1.455 | 1.462 |
| clk | u_estimator.u_limiter.g_carrier\[10\].u_linear_gate.u_cell | 27 | 1747, 26 | 18 | 2 | 2.916 | 1.294 | 3.303 | 3.320 | 3.329 | 1.466 | 1.479 | 1.488 |
| clk | u_estimator.u_limiter.g_carrier\[12\].u_linear_gate.u_cell | 27 | 1744, 30 | 18 | 2 | 2.923 | 1.297 | 3.299 | 3.320 | 3.330 | 1.462 | 1.478 | 1.485 |
| clk | u_estimator.u_sums.g_accumulator\[20\].u_gate.u_cell | 46 | 2187, 1017 | 12 | 5/6 | 2.323 | 1.072 | 3.185 | 3.320 | 3.380 | 1.434 | 1.519 | 1.572 |
| clk | u_reg_file.u_res_floor.u_clock_gate.u_cell | 12 | 1199, 234 | 19 | 2 | 3.038 | 1.348 | 3.318 | 3.320 | 3.321 | 1.465 | 1.467 | 1.468 |
| clk | u_estimator.u_limiter.g_carrier\[1\].u_linear_gate.u_cell | 27 | 1747, 8 | 18 | 2 | 2.917 | 1.294 | 3.295 | 3.321 | 3.334 | 1.457 | 1.479 | 1.487 |
| clk | u_estimator.u_sums.g_accumulator\[10\].u_gate.u_cell | 46 | 2214, 1062 | 12 | 5/6 | 2.340 | 1.080 | 3.247 | 3.321 | 3.400 | 1.450 | 1.517 | 1.581 |
| clk | u_estimator.u_limiter.g_carrier\[5\].u_isolation_gate.u_cell | 13 | 1164, 129 | 19 | 2 | 3.009 | 1.330 | 3.318 | 3.322 | 3.327 | 1.461 | 1.464 | 1.467 |
| clk | u_estimator.u_sums.g_running\[8\].u_out_gate.u_cell | 13 | 778, 208 | 14 | 3 | 2.878 | 1.289 | 3.321 | 3.322 | 3.323 | 1.475 | 1.476 | 1.477 |
| clk | u_estimator.u_sums.g_accumulator\[1\].u_gate.u_cell | 46 | 2187, 1066 | 11 | 6/7 | 2.182 | 1.015 | 3.204 | 3.323 | 3.391 | 1.440 | 1.508 | 1.554 |
| clk | u_estimator.u_sums.g_running\[10\].u_out_gate.u_cell | 13 | 778, 204 | 14 | 3 | 2.883 | 1.291 | 3.316 | 3.323 | 3.328 | 1.473 | 1.475 | 1.478 |
| clk | u_reg_file.g_band\[3\].u_carrier_map.u_clock_gate.u_cell | 32 | 1590, 227 | 18 | 2 | 2.967 | 1.311 | 3.317 | 3.324 | 3.332 | 1.460 | 1.467 | 1.472 |
| clk | u_estimator.u_limiter.g_carrier\[9\].u_linear_gate.u_cell | 27 | 1747, 15 | 18 | 2 | 2.915 | 1.294 | 3.299 | 3.325 | 3.341 | 1.459 | 1.480 | 1.493 |
| clk | u_estimator.u_limiter.g_carrier\[8\].u_linear_gate.u_cell | 27 | 1755, 8 | 18 | 2 | 2.918 | 1.294 | 3.307 | 3.327 | 3.338 | 1.461 | 1.478 | 1.487 |
| clk | u_estimator.u_sums.g_accumulator\[27\].u_gate.u_cell | 46 | 2194, 1055 | 12 | 5/6 | 2.359 | 1.085 | 3.229 | 3.327 | 3.382 | 1.443 | 1.502 | 1.550 |
| clk | u_estimator.u_sums.g_accumulator\[30\].u_gate.u_cell | 46 | 2218, 1055 | 12 | 5/6 | 2.345 | 1.081 | 3.245 | 3.327 | 3.379 | 1.455 | 1.513 | 1.552 |
| clk | u_reg_file.g_carrier\[9\].u_req_gain.u_clock_gate.u_cell | 12 | 1061, 227 | 19 | 2 | 2.998 | 1.327 | 3.323 | 3.327 | 3.333 | 1.466 | 1.468 | 1.470 |
| clk | u_estimator.u_limiter.g_carrier\[3\].u_linear_gate.u_cell | 27 | 1739, 8 | 18 | 2 | 2.926 | 1.298 | 3.315 | 3.328 | 3.341 | 1.470 | 1.480 | 1.486 |
| clk | u_estimator.u_limiter.g_carrier\[5\].u_linear_gate.u_cell | 27 | 1743, 19 | 18 | 2 | 2.927 | 1.299 | 3.297 | 3.328 | 3.342 | 1.456 | 1.484 | 1.498 |
| clk | u_estimator.u_limiter.g_carrier\[8\].u_isolation_gate.u_cell | 13 | 1174, 129 | 19 | 2 | 2.998 | 1.327 | 3.323 | 3.329 | 3.334 | 1.464 | 1.468 | 1.471 |
| clk | u_estimator.u_sums.g_accumulator\[0\].u_gate.u_cell | 46 | 2198, 1024 | 12 | 5/6 | 2.332 | 1.075 | 3.214 | 3.330 | 3.367 | 1.437 | 1.511 | 1.555 |
| clk | u_estimator.u_sums.u_snapshot_gate.u_cell | 400 | 910, 30 | 17 | 3 | 2.744 | 1.226 | 3.313 | 3.332 | 3.344 | 1.476 | 1.494 | 1.507 |
| clk | u_estimator.u_limiter.g_carrier\[13\].u_isolation_gate.u_cell | 13 | 1162, 91 | 19 | 2 | 3.015 | 1.333 | 3.331 | 3.333 | 3.334 | 1.465 | 1.467 | 1.469 |
| clk | u_reg_file.u_margin.u_clock_gate.u_cell | 10 | 1246, 178 | 19 | 2 | 3.041 | 1.348 | 3.332 | 3.333 | 3.336 | 1.472 | 1.473 | 1.475 |
| clk | u_estimator.u_sums.g_accumulator\[16\].u_gate.u_cell | 46 | 2202, 1032 | 12 | 5/6 | 2.305 | 1.066 | 3.204 | 3.334 | 3.392 | 1.444 | 1.528 | 1.577 |
| clk | u_estimator.u_capture_gate.u_cell | 382 | 921, 30 | 13 | 5/6/7 | 2.309 | 1.043 | 3.254 | 3.335 | 3.392 | 1.444 | 1.490 | 1.522 |
| clk | u_estimator.u_sums.g_accumulator\[17\].u_gate.u_cell | 46 | 2204, 1130 | 12 | 5/6 | 2.317 | 1.071 | 3.155 | 3.335 | 3.425 | 1.419 | 1.526 | 1.593 |
| clk | u_estimator.u_sums.g_accumulator\[6\].u_gate.u_cell | 46 | 2234, 1104 | 12 | 5/6/7 | 2.298 | 1.062 | 3.203 | 3.335 | 3.388 | 1.438 | 1.525 | 1.574 |
| clk | u_reg_file.g_band\[1\].u_band_cfg.u_clock_gate.u_cell | 10 | 1539, 227 | 19 | 2 | 3.047 | 1.354 | 3.336 | 3.337 | 3.338 | 1.477 | 1.478 | 1.478 |
| clk | u_estimator.u_limiter.g_carrier\[14\].u_linear_gate.u_cell | 27 | 1742, 38 | 18 | 2 | 2.956 | 1.307 | 3.320 | 3.338 | 3.349 | 1.464 | 1.477 | 1.485 |
| clk | u_reg_file.g_carrier\[11\].u_req_gain.u_clock_gate.u_cell | 12 | 1057, 234 | 19 | 2 | 3.003 | 1.329 | 3.335 | 3.338 | 3.340 | 1.468 | 1.471 | 1.472 |
| clk | u_reg_file.u_rd_addr.u_clock_gate.u_cell | 7 | 1284, 155 | 19 | 2 | 3.023 | 1.343 | 3.338 | 3.338 | 3.338 | 1.476 | 1.476 | 1.476 |
| clk | u_reg_file.g_band\[0\].u_band_cfg.u_clock_gate.u_cell | 10 | 1536, 219 | 19 | 2 | 3.050 | 1.355 | 3.339 | 3.340 | 3.341 | 1.479 | 1.480 | 1.480 |
| clk | u_estimator.u_sums.g_accumulator\[29\].u_gate.u_cell | 46 | 2204, 1142 | 12 | 5/6 | 2.337 | 1.077 | 3.232 | 3.341 | 3.372 | 1.447 | 1.509 | 1.536 |
| clk | u_reg_file.g_band\[3\].u_band_cfg.u_clock_gate.u_cell | 10 | 1540, 223 | 19 | 2 | 3.048 | 1.354 | 3.339 | 3.341 | 3.343 | 1.479 | 1.480 | 1.481 |
| clk | u_estimator.u_sums.g_accumulator\[9\].u_gate.u_cell | 46 | 2190, 1070 | 12 | 5/6/7 | 2.311 | 1.068 | 3.217 | 3.343 | 3.408 | 1.449 | 1.529 | 1.582 |
| clk | u_reg_file.g_band\[2\].u_band_cfg.u_clock_gate.u_cell | 10 | 1537, 246 | 19 | 2 | 3.049 | 1.353 | 3.344 | 3.345 | 3.347 | 1.480 | 1.481 | 1.482 |
| clk | u_reg_file.u_rdata.u_clock_gate.u_cell | 32 | 1240, 136 | 19 | 2 | 3.023 | 1.342 | 3.340 | 3.346 | 3.352 | 1.476 | 1.480 | 1.483 |
| clk | u_estimator.u_integrator.u_out_gate.u_cell | 32 | 2190, 491 | 16 | 2 | 2.835 | 1.276 | 3.334 | 3.347 | 3.355 | 1.539 | 1.548 | 1.554 |
| clk | u_estimator.u_sums.g_accumulator\[31\].u_gate.u_cell | 46 | 2190, 1062 | 12 | 4/5/6 | 2.356 | 1.083 | 3.232 | 3.347 | 3.426 | 1.446 | 1.536 | 1.564 |
| clk | u_estimator.u_sums.g_accumulator\[13\].u_gate.u_cell | 46 | 2227, 1081 | 12 | 5/6 | 2.283 | 1.057 | 3.193 | 3.348 | 3.426 | 1.433 | 1.543 | 1.607 |
| clk | u_estimator.u_sums.g_accumulator\[8\].u_gate.u_cell | 46 | 2216, 1123 | 12 | 5/6 | 2.317 | 1.072 | 3.170 | 3.350 | 3.398 | 1.431 | 1.534 | 1.583 |
| clk | u_estimator.u_sums.g_accumulator\[25\].u_gate.u_cell | 46 | 2188, 1081 | 12 | 5/6 | 2.345 | 1.079 | 3.254 | 3.351 | 3.390 | 1.454 | 1.517 | 1.553 |
| clk | u_estimator.u_limiter.g_carrier\[13\].u_linear_gate.u_cell | 27 | 1739, 42 | 18 | 2 | 2.956 | 1.306 | 3.330 | 3.352 | 3.366 | 1.467 | 1.484 | 1.497 |
| clk | u_estimator.u_limiter.g_carrier\[0\].u_isolation_gate.u_cell | 13 | 1179, 76 | 18 | 2 | 3.037 | 1.326 | 3.350 | 3.354 | 3.357 | 1.460 | 1.462 | 1.465 |
| clk | u_sample_sequencer.u_relock_counter.u_clock_gate.u_cell | 16 | 1262, 257 | 19 | 2 | 3.033 | 1.346 | 3.351 | 3.357 | 3.363 | 1.482 | 1.485 | 1.487 |
| clk | u_estimator.u_limiter.g_carrier\[15\].u_linear_gate.u_cell | 27 | 1743, 53 | 18 | 2 | 2.958 | 1.306 | 3.337 | 3.358 | 3.374 | 1.468 | 1.485 | 1.499 |
| clk | u_estimator.u_sums.g_accumulator\[12\].u_gate.u_cell | 46 | 2188, 1036 | 12 | 5/6 | 2.327 | 1.073 | 3.233 | 3.359 | 3.410 | 1.455 | 1.538 | 1.587 |
| clk | u_estimator.u_sums.g_accumulator\[3\].u_gate.u_cell | 46 | 2189, 1058 | 12 | 5/6 | 2.345 | 1.080 | 3.248 | 3.359 | 3.419 | 1.460 | 1.535 | 1.586 |
| clk | u_estimator.u_limiter.g_carrier\[6\].u_isolation_gate.u_cell | 13 | 1158, 106 | 18 | 3 | 2.899 | 1.283 | 3.357 | 3.361 | 3.364 | 1.476 | 1.479 | 1.481 |
| clk | u_reg_file.g_carrier\[8\].u_req_gain.u_clock_gate.u_cell | 12 | 1067, 231 | 19 | 2 | 3.029 | 1.337 | 3.360 | 3.362 | 3.364 | 1.476 | 1.477 | 1.479 |
| clk | u_estimator.u_limiter.g_carrier\[3\].u_isolation_gate.u_cell | 13 | 1170, 91 | 18 | 2 | 3.040 | 1.327 | 3.358 | 3.363 | 3.368 | 1.462 | 1.465 | 1.469 |
| clk | u_estimator.u_limiter.g_carrier\[4\].u_state_gate.u_cell | 13 | 1188, 113 | 19 | 2 | 3.022 | 1.341 | 3.357 | 3.364 | 3.371 | 1.485 | 1.488 | 1.492 |
| clk | u_estimator.u_sums.g_accumulator\[21\].u_gate.u_cell | 46 | 2194, 1043 | 12 | 5/6 | 2.349 | 1.083 | 3.290 | 3.366 | 3.427 | 1.474 | 1.544 | 1.596 |
| clk | u_estimator.u_limiter.g_carrier\[3\].u_state_gate.u_cell | 13 | 1203, 76 | 19 | 2 | 3.028 | 1.343 | 3.355 | 3.368 | 3.382 | 1.483 | 1.489 | 1.497 |
| clk | u_estimator.u_limiter.g_carrier\[10\].u_state_gate.u_cell | 13 | 1196, 113 | 19 | 2 | 3.027 | 1.343 | 3.355 | 3.370 | 3.387 | 1.482 | 1.490 | 1.498 |
| clk | u_estimator.u_limiter.g_carrier\[1\].u_isolation_gate.u_cell | 13 | 1175, 79 | 18 | 2 | 3.046 | 1.329 | 3.364 | 3.370 | 3.375 | 1.463 | 1.467 | 1.471 |
| clk | u_estimator.u_limiter.g_carrier\[5\].u_state_gate.u_cell | 13 | 1200, 125 | 19 | 2 | 3.023 | 1.340 | 3.364 | 3.372 | 3.379 | 1.486 | 1.489 | 1.493 |
| clk | u_estimator.u_sums.g_accumulator\[24\].u_gate.u_cell | 46 | 2206, 1104 | 12 | 5/6 | 2.326 | 1.074 | 3.190 | 3.373 | 3.482 | 1.433 | 1.557 | 1.641 |
| clk | u_estimator.u_limiter.g_carrier\[0\].u_state_gate.u_cell | 13 | 1204, 60 | 19 | 2 | 3.020 | 1.341 | 3.363 | 3.376 | 3.388 | 1.488 | 1.495 | 1.500 |
| clk | u_estimator.u_limiter.g_carrier\[6\].u_state_gate.u_cell | 13 | 1197, 94 | 19 | 2 | 3.029 | 1.343 | 3.367 | 3.377 | 3.388 | 1.488 | 1.493 | 1.498 |
| clk | u_estimator.u_limiter.g_carrier\[2\].u_isolation_gate.u_cell | 13 | 1171, 76 | 18 | 2 | 3.049 | 1.329 | 3.373 | 3.378 | 3.383 | 1.467 | 1.470 | 1.474 |
| clk | u_estimator.u_limiter.g_carrier\[6\].u_linear_gate.u_cell | 27 | 1743, 34 | 18 | 2 | 2.970 | 1.310 | 3.357 | 3.378 | 3.389 | 1.480 | 1.498 | 1.508 |
| clk | u_estimator.u_sums.g_accumulator\[2\].u_gate.u_cell | 46 | 2210, 1032 | 12 | 5/6 | 2.331 | 1.075 | 3.285 | 3.379 | 3.452 | 1.488 | 1.551 | 1.610 |
| clk | u_estimator.u_sums.g_accumulator\[22\].u_gate.u_cell | 46 | 2211, 1138 | 12 | 5/6 | 2.342 | 1.080 | 3.252 | 3.381 | 3.446 | 1.458 | 1.533 | 1.582 |
| clk | u_estimator.u_sums.g_accumulator\[26\].u_gate.u_cell | 46 | 2197, 1058 | 12 | 5/6 | 2.339 | 1.075 | 3.239 | 3.383 | 3.454 | 1.448 | 1.549 | 1.608 |
| clk | u_estimator.u_sums.g_accumulator\[5\].u_gate.u_cell | 46 | 2190, 1051 | 12 | 5/6 | 2.344 | 1.080 | 3.229 | 3.384 | 3.439 | 1.456 | 1.539 | 1.583 |
| clk | u_estimator.u_limiter.g_carrier\[1\].u_state_gate.u_cell | 13 | 1187, 76 | 19 | 2 | 3.035 | 1.346 | 3.376 | 3.385 | 3.396 | 1.490 | 1.495 | 1.501 |
| clk | u_estimator.u_limiter.g_carrier\[7\].u_state_gate.u_cell | 13 | 1188, 110 | 19 | 2 | 3.042 | 1.347 | 3.379 | 3.391 | 3.405 | 1.490 | 1.497 | 1.504 |
| clk | u_estimator.u_sums.g_accumulator\[4\].u_gate.u_cell | 46 | 2188, 1024 | 12 | 5/6 | 2.325 | 1.072 | 3.233 | 3.399 | 3.493 | 1.473 | 1.581 | 1.657 |
| clk | u_estimator.u_limiter.g_carrier\[2\].u_state_gate.u_cell | 13 | 1195, 76 | 19 | 2 | 3.040 | 1.347 | 3.387 | 3.400 | 3.413 | 1.493 | 1.500 | 1.507 |
| clk | u_estimator.u_limiter.g_carrier\[13\].u_state_gate.u_cell | 13 | 1192, 64 | 18 | 2 | 3.056 | 1.331 | 3.391 | 3.402 | 3.412 | 1.474 | 1.480 | 1.485 |
| clk | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 46 | 2225, 1108 | 12 | 5/6 | 2.326 | 1.073 | 3.241 | 3.402 | 3.507 | 1.457 | 1.571 | 1.653 |
| clk | u_estimator.u_sums.g_accumulator\[15\].u_gate.u_cell | 46 | 2194, 1047 | 12 | 5/6 | 2.352 | 1.080 | 3.271 | 3.417 | 3.464 | 1.464 | 1.555 | 1.603 |
| clk | u_estimator.u_sums.g_accumulator\[18\].u_gate.u_cell | 46 | 2194, 1032 | 12 | 5/6 | 2.364 | 1.087 | 3.291 | 3.426 | 3.495 | 1.475 | 1.569 | 1.631 |

Registers by the second and third tree cells from the port (below the root buffer, latency buffers and pad cells left out), earliest mean first:

| Clock | Trunk | Third cell at (um) | Registers | Slow min | Slow mean | Slow max | Fast min | Fast mean | Fast max |
|---|---|---|---|---|---|---|---|---|---|
| reg_clk | clkreg_0_0 / clkreg_gates_0_0 | 1220, 53 | 73 | 1.101 | 1.130 | 1.187 | 0.468 | 0.496 | 0.542 |
| reg_clk | clkreg_0_0 / clkreg_registers_1_0 | 1208, 53 | 10 | 1.327 | 1.327 | 1.327 | 0.551 | 0.551 | 0.552 |
| clk | clkwest / clkwest_high_wire_0 | 42, 2449 | 198 | 3.206 | 3.262 | 3.353 | 1.411 | 1.430 | 1.463 |
| clk | clkwest / clkwest_low_wire_0 | 66, 2449 | 171 | 3.201 | 3.266 | 3.349 | 1.401 | 1.430 | 1.470 |
| clk | clktrunk_east_0 / clkeast | 2287, 2389 | 2790 | 2.927 | 3.271 | 3.507 | 1.332 | 1.488 | 1.657 |
| clk | clktrunk_south_0 / clktrunk_south_1 | 54, 1848 | 3478 | 3.162 | 3.319 | 3.445 | 1.412 | 1.473 | 1.535 |

Mean late latency at the slow corner on tiles of 547 um, north at the top, registers in parentheses:

| Clock | Tile from y (um) | x 0 | x 547 | x 1094 | x 1641 | x 2189 |
|---|---|---|---|---|---|---|
| clk | 3830 | 3.346 (5) | - | - | - | 3.076 (15) |
| clk | 3283 | 3.255 (109) | - | - | 3.063 (4) | 3.017 (76) |
| clk | 2736 | 3.324 (13) | - | - | 3.008 (2) | 3.007 (10) |
| clk | 2189 | 3.256 (74) | - | - | 3.193 (5) | 3.237 (178) |
| clk | 1641 | 3.245 (81) | - | - | 3.246 (58) | 3.371 (751) |
| clk | 1094 | 3.291 (70) | - | - | 3.331 (57) | 3.308 (637) |
| clk | 547 | 3.257 (16) | - | - | 3.172 (41) | 3.195 (345) |
| clk | 0 | 3.172 (72) | 3.289 (1348) | 3.354 (1190) | 3.327 (921) | 3.202 (559) |
| reg_clk | 3830 | - | - | - | - | - |
| reg_clk | 3283 | - | - | - | - | - |
| reg_clk | 2736 | - | - | - | - | - |
| reg_clk | 2189 | - | - | - | - | - |
| reg_clk | 1641 | - | - | - | - | - |
| reg_clk | 1094 | - | - | - | - | - |
| reg_clk | 547 | - | - | - | - | - |
| reg_clk | 0 | - | - | 1.154 (83) | - | - |

Earliest and latest five registers of each clock at the slow corner:

| Clock | Pin | Gate | Cells above gate | Cells below | Latency buffers | x (um) | y (um) | Slow late (ns) |
|---|---|---|---|---|---|---|---|---|
| clk | u_output.g_lane\[3\].port_im\[3\]$_DFF_PN0_/CLK | u_output.g_lane\[3\].u_port_gate.u_cell | 12 | 2 | 3 | 2367 | 3617 | 2.927 |
| clk | u_output.g_lane\[3\].port_re\[14\]$_DFF_PN0_/CLK | u_output.g_lane\[3\].u_port_gate.u_cell | 12 | 2 | 3 | 2352 | 3625 | 2.929 |
| clk | u_output.g_lane\[3\].port_re\[10\]$_DFF_PN0_/CLK | u_output.g_lane\[3\].u_port_gate.u_cell | 12 | 2 | 3 | 2370 | 3625 | 2.929 |
| clk | u_output.g_lane\[3\].port_re\[8\]$_DFF_PN0_/CLK | u_output.g_lane\[3\].u_port_gate.u_cell | 12 | 2 | 3 | 2370 | 3629 | 2.929 |
| clk | u_output.g_lane\[3\].port_im\[8\]$_DFF_PN0_/CLK | u_output.g_lane\[3\].u_port_gate.u_cell | 12 | 2 | 3 | 2370 | 3606 | 2.929 |
| clk | u_estimator.u_sums.g_accumulator\[14\].value\[33\]$_DFF_P_/CLK | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 12 | 5 | 2 | 2334 | 2056 | 3.506 |
| clk | u_estimator.u_sums.g_accumulator\[14\].value\[1\]$_DFF_P_/CLK | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 12 | 5 | 2 | 2336 | 2003 | 3.506 |
| clk | u_estimator.u_sums.g_accumulator\[14\].value\[26\]$_DFF_P_/CLK | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 12 | 5 | 2 | 2309 | 1966 | 3.507 |
| clk | u_estimator.u_sums.g_accumulator\[14\].value\[39\]$_DFF_P_/CLK | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 12 | 5 | 2 | 2340 | 1947 | 3.507 |
| clk | u_estimator.u_sums.g_accumulator\[14\].value\[8\]$_DFF_P_/CLK | u_estimator.u_sums.g_accumulator\[14\].u_gate.u_cell | 12 | 5 | 2 | 2239 | 2064 | 3.507 |
| reg_clk | u_reg_port.held_addr\[0\]$_DFF_P_/CLK | u_reg_port.u_hold_gate.u_cell | 3 | 3 | 1 | 1202 | 23 | 1.101 |
| reg_clk | u_reg_port.held_addr\[5\]$_DFF_P_/CLK | u_reg_port.u_hold_gate.u_cell | 3 | 3 | 1 | 1229 | 11 | 1.101 |
| reg_clk | u_reg_port.held_wdata\[4\]$_DFF_P_/CLK | u_reg_port.u_hold_gate.u_cell | 3 | 3 | 1 | 1230 | 91 | 1.101 |
| reg_clk | u_reg_port.held_wdata\[6\]$_DFF_P_/CLK | u_reg_port.u_hold_gate.u_cell | 3 | 3 | 1 | 1219 | 8 | 1.101 |
| reg_clk | u_reg_port.held_wdata\[7\]$_DFF_P_/CLK | u_reg_port.u_hold_gate.u_cell | 3 | 3 | 1 | 1214 | 15 | 1.101 |
| reg_clk | u_reg_port.req_in$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1181 | 38 | 1.327 |
| reg_clk | u_reg_port.u_ack_sync.stage1$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1190 | 72 | 1.327 |
| reg_clk | u_reg_port.served$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1193 | 45 | 1.327 |
| reg_clk | u_reg_port.u_reset_sync.rst_out_n$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1198 | 15 | 1.327 |
| reg_clk | u_reg_port.u_reset_sync.stage1$_DFF_PN0_/CLK | none | 10 | 0 | 6 | 1189 | 11 | 1.327 |

| Memory clock pin | Gate | Tree cells | Slow early | Slow late | Fast early | Fast late |
|---|---|---|---|---|---|---|
| u_estimator.u_integrator.u_ram.u_ram/A_CLK | none | 22 | 3.046 | 3.366 | 1.343 | 1.484 |

## Partition clock pins

The partition's insertion delay is its timing view's min and max clock tree path; its registers see the pin's arrival plus that delay.

| Pin | Corner | Early arrival (ns) | Late arrival (ns) | View insertion (ns) | Partition registers, late (ns) |
|---|---|---|---|---|---|
| u_band_a/clk | slow | 1.094 | 1.209 | 1.871 to 2.295 | 3.080 to 3.505 |
| u_band_a/clk | fast | 0.481 | 0.532 | 0.860 to 1.059 | 1.391 to 1.591 |
| u_band_b/clk | slow | 1.071 | 1.184 | 1.871 to 2.295 | 3.054 to 3.479 |
| u_band_b/clk | fast | 0.469 | 0.518 | 0.860 to 1.059 | 1.378 to 1.577 |
| u_band_c/clk | slow | 1.139 | 1.259 | 1.871 to 2.295 | 3.130 to 3.554 |
| u_band_c/clk | fast | 0.502 | 0.555 | 0.860 to 1.059 | 1.415 to 1.614 |
| u_band_d/clk | slow | 1.059 | 1.171 | 1.871 to 2.295 | 3.041 to 3.466 |
| u_band_d/clk | fast | 0.474 | 0.523 | 0.860 to 1.059 | 1.383 to 1.583 |

## Partition interfaces

Paths into a partition's data inputs and from its data outputs (scan ports left out), one a pin or endpoint. Setup is timed at the slow corner and hold at the fast one. The top side is the late clock arrival at the top's registers on those paths; the partition side is its clock pin's late arrival plus the view's insertion delay.

| Partition | Direction | Worst setup (ns) | Worst hold (ns) | Paths | Top registers | Top side slow (ns) | Partition side slow (ns) | Top side fast (ns) | Partition side fast (ns) |
|---|---|---|---|---|---|---|---|---|---|
| u_band_a | into | 3.644 | 0.277 | 60 | 60 | 3.160 to 3.351 | 3.080 to 3.505 | 1.417 to 1.478 | 1.391 to 1.591 |
| u_band_a | from | 3.994 | 0.242 | 58 | 57 | 3.156 to 3.349 | 3.080 to 3.505 | 1.426 to 1.478 | 1.391 to 1.591 |
| u_band_b | into | 3.001 | 0.301 | 60 | 60 | 3.160 to 3.351 | 3.054 to 3.479 | 1.417 to 1.478 | 1.378 to 1.577 |
| u_band_b | from | 4.529 | 0.195 | 58 | 57 | 3.164 to 3.255 | 3.054 to 3.479 | 1.418 to 1.457 | 1.378 to 1.577 |
| u_band_c | into | 2.504 | 0.297 | 60 | 60 | 3.012 to 3.351 | 3.130 to 3.554 | 1.359 to 1.478 | 1.415 to 1.614 |
| u_band_c | from | 2.956 | 0.294 | 58 | 57 | 3.004 to 3.207 | 3.130 to 3.554 | 1.356 to 1.437 | 1.415 to 1.614 |
| u_band_d | into | 1.758 | 0.383 | 60 | 61 | 3.085 to 3.353 | 3.041 to 3.466 | 1.392 to 1.478 | 1.383 to 1.583 |
| u_band_d | from | 3.317 | 0.305 | 58 | 57 | 3.012 to 3.091 | 3.041 to 3.466 | 1.359 to 1.400 | 1.383 to 1.583 |

## Tree cells

Cells reached from a clock port through clock nets. A dummy load is a cell on a clock net whose output is left open (the tree builder's clkload cells).

| Kind | Cells | Area (um2) | Masters |
|---|---|---|---|
| Clock buffers | 1567 | 71079 | sg13g2_buf_16 1567 |
| Clock gates | 196 | 6046 | sg13g2_slgcp_1 196 |
| Pad cells (clkpad_) | 816 | 7497 | sg13g2_dlygate4sd3_1 13, sg13g2_buf_2 803 |
| Antenna diodes on clock nets | 39 | 212 | sg13g2_antennanp 39 |

| Repair buffers | Cells | Area (um2) | Masters |
|---|---|---|---|
| ECO buffers (eco_drive_) | 51 | 740 | sg13g2_buf_4 51 |
| ECO buffers (eco_load_) | 7 | 102 | sg13g2_buf_4 7 |
| ECO buffers (eco_slew_) | 3 | 44 | sg13g2_buf_4 3 |
| Hold buffers added after the tree stage | 318 | 5193 | sg13g2_dlygate4sd3_1 318 |
| Hold buffers from the tree stage | 175 | 2858 | sg13g2_dlygate4sd3_1 175 |

## Clock power

Typical corner, sign-off's activity file build/signoff/retezat_sfc/activity/activity.tcl. Groups are report_power's; the tree's kinds sum instance_power over their cells, with the switching power of the nets that they drive.
The partitions count as macros through their timing views, which carry no power, so their own power is not in these figures.

| Group | Internal (mW) | Switching (mW) | Leakage (mW) | Total (mW) |
|---|---|---|---|---|
| Clock | 12.186 | 6.440 | 0.004 | 18.630 |
| Sequential | 15.970 | 1.135 | 0.009 | 17.113 |
| Combinational | 2.133 | 5.191 | 0.007 | 7.331 |
| Macro | 3.932 | 0.000 | 0.000 | 3.932 |
| Total | 34.219 | 12.766 | 0.020 | 47.006 |
| Clock buffers | 10.850 | 5.833 | 0.004 | 16.687 |
| Pad cells (clkpad_) | 0.832 | 0.550 | 0.000 | 1.383 |
| Clock gates | 0.504 | 0.057 | 0.000 | 0.561 |
