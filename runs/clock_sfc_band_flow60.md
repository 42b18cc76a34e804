# run flow-60, commit de2eb09: make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--record RUN=flow-60
# written by scripts/record_run.py from the build folder's reports

# Clock trees of sfc_band

Database build/sfc_band/6_final.odb, mode func. Parasitics: SPEF build/signoff/sfc_band/parasitics/{pvt}.spef at each corner (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C). Power: sign-off's activity file build/signoff/sfc_band/activity/activity.tcl.
Hold buffers are told apart by the tree stage's database build/sfc_band/5_cts.odb.
The report took 82 s.

## Register latency

Arrival of the rising clock edge at the register clock pins, derates included. Spread is the latest late arrival less the earliest early one, as in the layout figures; late spread and the percentiles use late arrivals only.
The memories' clock pins count among the registers, as all_registers returns them.

| Clock | Corner | Registers | Min early (ns) | Max late (ns) | Spread (ns) | Min late (ns) | Late spread (ns) | 1% | 5% | 50% | 95% | 99% | 1% to 99% (ns) |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| clk | slow | 6380 | 2.000 | 2.670 | 0.670 | 2.210 | 0.460 | 2.296 | 2.314 | 2.447 | 2.547 | 2.629 | 0.333 |
| clk | fast | 6380 | 0.856 | 1.146 | 0.291 | 0.946 | 0.201 | 0.975 | 0.983 | 1.040 | 1.085 | 1.125 | 0.150 |

Late arrivals in bins of 0.05 ns (lower edge, registers):

- clk at slow: 2.20 37, 2.25 63, 2.30 1125, 2.35 912, 2.40 1090, 2.45 1409, 2.50 1475, 2.55 157, 2.60 80, 2.65 32
- clk at fast: 0.90 24, 0.95 1415, 1.00 2643, 1.05 2097, 1.10 201

## Latency by branch

Tree cells are counted from the clock port to the register, the gate included; latency buffers are the tree builder's delaybuf_ cells and the top's clkpad_ cells on the way. Latencies are late arrivals.

| Clock | Gated | Tree cells | Latency buffers | Registers | Slow min | Slow mean | Slow max | Fast min | Fast mean | Fast max |
|---|---|---|---|---|---|---|---|---|---|---|
| clk | yes | 13 | 0 | 252 | 2.336 | 2.379 | 2.435 | 0.982 | 0.998 | 1.016 |
| clk | yes | 13 | 1 | 1 | 2.235 | 2.235 | 2.235 | 0.947 | 0.947 | 0.947 |
| clk | yes | 14 | 2 | 567 | 2.210 | 2.357 | 2.439 | 0.946 | 1.003 | 1.035 |
| clk | yes | 14 | 1 | 806 | 2.292 | 2.342 | 2.397 | 0.970 | 0.992 | 1.016 |
| clk | yes | 14 | 0 | 433 | 2.315 | 2.346 | 2.386 | 0.977 | 0.989 | 1.004 |
| clk | yes | 14 | 4 | 45 | 2.414 | 2.421 | 2.427 | 1.024 | 1.029 | 1.033 |
| clk | yes | 15 | 4 | 330 | 2.305 | 2.390 | 2.522 | 0.991 | 1.019 | 1.076 |
| clk | yes | 15 | 3 | 1024 | 2.344 | 2.442 | 2.483 | 1.003 | 1.036 | 1.056 |
| clk | yes | 15 | 1 | 866 | 2.465 | 2.511 | 2.554 | 1.031 | 1.053 | 1.069 |
| clk | yes | 15 | 5 | 36 | 2.492 | 2.499 | 2.505 | 1.060 | 1.067 | 1.073 |
| clk | yes | 16 | 5 | 99 | 2.423 | 2.486 | 2.513 | 1.036 | 1.061 | 1.073 |
| clk | yes | 16 | 6 | 422 | 2.418 | 2.495 | 2.595 | 1.036 | 1.060 | 1.098 |
| clk | yes | 16 | 4 | 399 | 2.520 | 2.538 | 2.553 | 1.071 | 1.080 | 1.089 |
| clk | no | 17 | 5 | 2 | 2.312 | 2.324 | 2.336 | 0.988 | 0.992 | 0.997 |
| clk | yes | 17 | 7 | 128 | 2.587 | 2.625 | 2.670 | 1.103 | 1.121 | 1.145 |
| clk | no | 17 | 10 | 3 | 2.441 | 2.500 | 2.529 | 1.053 | 1.071 | 1.080 |
| clk | no | 18 | 5 | 966 | 2.403 | 2.480 | 2.636 | 1.026 | 1.058 | 1.146 |
| clk | no | 18 | 11 | 1 | 2.570 | 2.570 | 2.570 | 1.102 | 1.102 | 1.102 |

Each clock gate's registers, earliest mean first. Cells above the gate count from the port; cells below, from the gate to the register.

| Clock | Gate | Registers | Gate at (um) | Cells above | Cells below | GCLK slow (ns) | GCLK fast (ns) | Slow min | Slow mean | Slow max | Fast min | Fast mean | Fast max |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| clk | u_analysis.g_operand\[1\].u_operand_gate.u_cell | 36 | 301, 639 | 9 | 4 | 1.674 | 0.719 | 2.210 | 2.216 | 2.224 | 0.946 | 0.949 | 0.952 |
| clk | u_transform.g_z\[11\].u_z_gate.u_cell | 42 | 431, 204 | 9 | 4 | 1.735 | 0.745 | 2.294 | 2.304 | 2.312 | 0.981 | 0.985 | 0.989 |
| clk | u_transform.g_z\[10\].u_z_gate.u_cell | 42 | 427, 212 | 9 | 4 | 1.737 | 0.746 | 2.295 | 2.307 | 2.317 | 0.982 | 0.986 | 0.990 |
| clk | u_analysis.g_operand\[0\].u_operand_gate.u_cell | 36 | 319, 662 | 11 | 3 | 1.889 | 0.814 | 2.305 | 2.311 | 2.317 | 0.991 | 0.994 | 0.997 |
| clk | u_transform.u_low_gate.u_cell | 248 | 448, 197 | 8 | 5 | 1.569 | 0.671 | 2.292 | 2.314 | 2.347 | 0.970 | 0.981 | 0.995 |
| clk | u_transform.g_z\[15\].u_z_gate.u_cell | 42 | 425, 159 | 9 | 4 | 1.743 | 0.748 | 2.296 | 2.317 | 2.332 | 0.979 | 0.988 | 0.993 |
| clk | u_transform.g_z\[12\].u_z_gate.u_cell | 42 | 461, 163 | 9 | 4 | 1.745 | 0.749 | 2.318 | 2.326 | 2.340 | 0.990 | 0.992 | 0.997 |
| clk | u_analysis.u_acc_gate.u_cell | 58 | 347, 692 | 11 | 3 | 1.890 | 0.815 | 2.323 | 2.328 | 2.333 | 0.998 | 1.000 | 1.005 |
| clk | u_transform.u_prepare_gate.u_cell | 328 | 425, 193 | 8 | 5 | 1.569 | 0.672 | 2.306 | 2.333 | 2.359 | 0.977 | 0.989 | 0.998 |
| clk | u_analysis.g_operand\[2\].u_operand_gate.u_cell | 36 | 315, 578 | 11 | 3 | 1.892 | 0.815 | 2.329 | 2.340 | 2.351 | 0.997 | 1.002 | 1.007 |
| clk | u_canceller.u_update.u_pipeline_gate.u_cell | 433 | 1677, 529 | 7 | 6 | 1.492 | 0.631 | 2.315 | 2.346 | 2.386 | 0.977 | 0.989 | 1.004 |
| clk | u_transform.g_z\[0\].u_z_gate.u_cell | 42 | 466, 178 | 10 | 4 | 1.782 | 0.766 | 2.344 | 2.349 | 2.360 | 1.003 | 1.005 | 1.009 |
| clk | u_canceller.u_operand_gate.u_cell | 32 | 1476, 276 | 11 | 3 | 1.954 | 0.831 | 2.364 | 2.369 | 2.380 | 1.006 | 1.008 | 1.013 |
| clk | u_transform.g_z\[4\].u_z_gate.u_cell | 42 | 423, 170 | 10 | 4 | 1.787 | 0.767 | 2.362 | 2.373 | 2.398 | 1.008 | 1.014 | 1.027 |
| clk | u_transform.u_term_gate.u_cell | 136 | 271, 469 | 9 | 4 | 1.780 | 0.759 | 2.367 | 2.374 | 2.385 | 1.006 | 1.011 | 1.016 |
| clk | u_canceller.u_pool_gate.u_cell | 252 | 1404, 227 | 7 | 5 | 1.582 | 0.670 | 2.336 | 2.379 | 2.435 | 0.982 | 0.998 | 1.016 |
| clk | u_canceller.u_estimate.u_pipeline_gate.u_cell | 230 | 1170, 597 | 8 | 4/5 | 1.659 | 0.706 | 2.235 | 2.385 | 2.397 | 0.947 | 1.009 | 1.016 |
| clk | u_canceller.u_estimate.u_sum_gate.u_cell | 80 | 1046, 552 | 9 | 4 | 1.794 | 0.767 | 2.366 | 2.387 | 2.401 | 1.009 | 1.016 | 1.021 |
| clk | u_canceller.u_estimate.u_imaginary_gate.u_cell | 147 | 1116, 662 | 9 | 4 | 1.791 | 0.764 | 2.388 | 2.408 | 2.439 | 1.010 | 1.021 | 1.035 |
| clk | u_synthesis.u_high_gate.u_cell | 38 | 921, 401 | 11 | 3 | 1.987 | 0.844 | 2.404 | 2.409 | 2.413 | 1.022 | 1.024 | 1.026 |
| clk | u_canceller.u_update.u_write_gate.u_cell | 64 | 1668, 816 | 10 | 4 | 1.847 | 0.786 | 2.405 | 2.412 | 2.424 | 1.020 | 1.023 | 1.026 |
| clk | u_synthesis.u_low_gate.u_cell | 34 | 863, 336 | 11 | 3 | 1.988 | 0.840 | 2.407 | 2.412 | 2.417 | 1.019 | 1.022 | 1.026 |
| clk | u_canceller.u_residual_gate.u_cell | 64 | 1111, 408 | 10 | 4 | 1.875 | 0.794 | 2.408 | 2.414 | 2.422 | 1.021 | 1.025 | 1.028 |
| clk | u_sequencer.u_count_gate.u_cell | 17 | 658, 733 | 11 | 2 | 2.127 | 0.904 | 2.414 | 2.416 | 2.418 | 1.024 | 1.026 | 1.028 |
| clk | u_canceller.u_scale_gate.u_cell | 23 | 1862, 491 | 13 | 2 | 2.127 | 0.912 | 2.418 | 2.421 | 2.423 | 1.036 | 1.038 | 1.040 |
| clk | u_state_ports.u_sample_gate.u_cell | 28 | 98, 779 | 11 | 2 | 2.129 | 0.905 | 2.421 | 2.424 | 2.427 | 1.028 | 1.031 | 1.033 |
| clk | u_synthesis.u_product_gate.u_cell | 66 | 855, 389 | 10 | 4 | 1.871 | 0.790 | 2.414 | 2.426 | 2.434 | 1.020 | 1.026 | 1.031 |
| clk | u_canceller.u_snapshot_gate.u_cell | 27 | 1858, 438 | 12 | 3 | 2.015 | 0.862 | 2.423 | 2.428 | 2.438 | 1.036 | 1.038 | 1.042 |
| clk | u_transform.g_z\[3\].u_z_gate.u_cell | 42 | 449, 174 | 10 | 4 | 1.871 | 0.797 | 2.426 | 2.433 | 2.438 | 1.030 | 1.033 | 1.037 |
| clk | u_transform.g_z\[1\].u_z_gate.u_cell | 42 | 458, 185 | 10 | 4 | 1.874 | 0.799 | 2.425 | 2.434 | 2.443 | 1.032 | 1.035 | 1.039 |
| clk | u_transform.u_emit_gate.u_cell | 38 | 450, 227 | 10 | 4 | 1.873 | 0.790 | 2.428 | 2.435 | 2.442 | 1.023 | 1.028 | 1.031 |
| clk | u_canceller.u_result_gate.u_cell | 16 | 2061, 457 | 13 | 2 | 2.150 | 0.920 | 2.438 | 2.441 | 2.444 | 1.043 | 1.045 | 1.047 |
| clk | u_transform.g_z\[2\].u_z_gate.u_cell | 42 | 461, 166 | 10 | 4 | 1.869 | 0.796 | 2.430 | 2.442 | 2.463 | 1.032 | 1.038 | 1.049 |
| clk | u_canceller.u_spectrum_gate.u_cell | 64 | 890, 442 | 11 | 3 | 1.987 | 0.845 | 2.439 | 2.443 | 2.452 | 1.034 | 1.037 | 1.041 |
| clk | u_transform.g_z\[14\].u_z_gate.u_cell | 42 | 450, 151 | 10 | 4 | 1.870 | 0.797 | 2.422 | 2.443 | 2.474 | 1.030 | 1.037 | 1.049 |
| clk | u_transform.g_z\[13\].u_z_gate.u_cell | 42 | 422, 166 | 10 | 4 | 1.875 | 0.799 | 2.443 | 2.447 | 2.454 | 1.039 | 1.041 | 1.044 |
| clk | u_transform.g_z\[8\].u_z_gate.u_cell | 42 | 436, 215 | 10 | 4 | 1.875 | 0.791 | 2.438 | 2.451 | 2.469 | 1.027 | 1.033 | 1.043 |
| clk | u_canceller.u_gains.g_pending\[9\].u_pending_gate.u_cell | 16 | 1976, 438 | 13 | 2 | 2.138 | 0.916 | 2.451 | 2.458 | 2.463 | 1.046 | 1.050 | 1.052 |
| clk | u_canceller.u_gains.g_pending\[4\].u_pending_gate.u_cell | 16 | 1951, 438 | 13 | 2 | 2.145 | 0.918 | 2.455 | 2.459 | 2.463 | 1.047 | 1.049 | 1.051 |
| clk | u_transform.g_z\[5\].u_z_gate.u_cell | 42 | 424, 163 | 10 | 4 | 1.881 | 0.802 | 2.453 | 2.461 | 2.473 | 1.043 | 1.046 | 1.052 |
| clk | u_transform.g_z\[9\].u_z_gate.u_cell | 42 | 443, 223 | 10 | 4 | 1.891 | 0.805 | 2.454 | 2.464 | 2.474 | 1.043 | 1.046 | 1.050 |
| clk | u_canceller.u_gains.g_pending\[6\].u_pending_gate.u_cell | 16 | 2005, 450 | 13 | 2 | 2.150 | 0.919 | 2.458 | 2.465 | 2.469 | 1.050 | 1.052 | 1.055 |
| clk | u_canceller.u_gains.g_pending\[7\].u_pending_gate.u_cell | 16 | 1965, 427 | 13 | 2 | 2.150 | 0.919 | 2.462 | 2.465 | 2.467 | 1.046 | 1.048 | 1.050 |
| clk | u_canceller.u_gains.g_pending\[11\].u_pending_gate.u_cell | 16 | 1974, 420 | 13 | 2 | 2.149 | 0.920 | 2.463 | 2.466 | 2.472 | 1.050 | 1.053 | 1.055 |
| clk | u_transform.u_hold_gate.u_cell | 144 | 304, 446 | 10 | 4 | 1.878 | 0.799 | 2.457 | 2.466 | 2.478 | 1.042 | 1.046 | 1.053 |
| clk | u_canceller.u_gains.g_pending\[5\].u_pending_gate.u_cell | 16 | 1941, 465 | 13 | 2 | 2.151 | 0.920 | 2.461 | 2.467 | 2.474 | 1.048 | 1.051 | 1.053 |
| clk | u_canceller.u_power_gate.u_cell | 34 | 1842, 446 | 13 | 2 | 2.130 | 0.912 | 2.459 | 2.470 | 2.482 | 1.047 | 1.058 | 1.069 |
| clk | u_transform.g_z\[7\].u_z_gate.u_cell | 42 | 438, 155 | 10 | 4 | 1.892 | 0.805 | 2.455 | 2.471 | 2.483 | 1.041 | 1.047 | 1.052 |
| clk | u_transform.u_sum_gate.u_cell | 144 | 287, 461 | 10 | 4 | 1.876 | 0.798 | 2.462 | 2.471 | 2.482 | 1.044 | 1.049 | 1.056 |
| clk | u_transform.g_z\[6\].u_z_gate.u_cell | 42 | 417, 178 | 10 | 4 | 1.893 | 0.804 | 2.460 | 2.472 | 2.483 | 1.039 | 1.046 | 1.050 |
| clk | u_synthesis.u_pipe_gate.u_cell | 32 | 1920, 461 | 13 | 2 | 2.138 | 0.914 | 2.475 | 2.478 | 2.480 | 1.056 | 1.057 | 1.060 |
| clk | none | 972 |  | 17/18 | 0 | - | - | 2.312 | 2.480 | 2.636 | 0.988 | 1.058 | 1.146 |
| clk | u_canceller.u_gains.g_pending\[1\].u_pending_gate.u_cell | 16 | 1946, 514 | 13 | 2 | 2.163 | 0.928 | 2.473 | 2.480 | 2.485 | 1.057 | 1.060 | 1.062 |
| clk | u_canceller.u_gains.g_pending\[0\].u_pending_gate.u_cell | 16 | 1970, 510 | 13 | 2 | 2.169 | 0.930 | 2.482 | 2.487 | 2.496 | 1.061 | 1.063 | 1.066 |
| clk | u_state_ports.u_y_gate.u_cell | 36 | 831, 782 | 12 | 2 | 2.158 | 0.920 | 2.492 | 2.499 | 2.505 | 1.060 | 1.067 | 1.073 |
| clk | u_transform.u_trivial_gate.u_cell | 36 | 364, 416 | 12 | 3 | 2.082 | 0.889 | 2.501 | 2.505 | 2.509 | 1.067 | 1.069 | 1.071 |
| clk | u_canceller.u_gains.g_pending\[10\].u_pending_gate.u_cell | 16 | 1985, 423 | 13 | 2 | 2.175 | 0.928 | 2.497 | 2.507 | 2.518 | 1.060 | 1.065 | 1.069 |
| clk | u_canceller.u_cancel_power_gate.u_cell | 32 | 1825, 397 | 13 | 2 | 2.169 | 0.919 | 2.505 | 2.509 | 2.512 | 1.060 | 1.064 | 1.068 |
| clk | u_canceller.g_tap\[1\].u_tap_gate.u_cell | 288 | 1535, 578 | 8 | 6 | 1.626 | 0.685 | 2.481 | 2.510 | 2.554 | 1.036 | 1.052 | 1.069 |
| clk | u_canceller.g_tap\[2\].u_tap_gate.u_cell | 288 | 1530, 567 | 8 | 5/6 | 1.626 | 0.685 | 2.341 | 2.510 | 2.548 | 0.986 | 1.052 | 1.067 |
| clk | u_canceller.u_result_square_gate.u_cell | 32 | 1821, 408 | 13 | 2 | 2.169 | 0.918 | 2.501 | 2.510 | 2.521 | 1.055 | 1.066 | 1.076 |
| clk | u_transform.u_trivial_next_gate.u_cell | 36 | 374, 416 | 12 | 3 | 2.085 | 0.890 | 2.506 | 2.510 | 2.513 | 1.069 | 1.071 | 1.073 |
| clk | u_canceller.g_tap\[0\].u_tap_gate.u_cell | 291 | 1526, 578 | 8 | 6 | 1.629 | 0.686 | 2.465 | 2.512 | 2.553 | 1.034 | 1.054 | 1.069 |
| clk | u_canceller.u_output_gate.u_cell | 32 | 1071, 767 | 11 | 3 | 2.042 | 0.871 | 2.506 | 2.515 | 2.522 | 1.061 | 1.071 | 1.076 |
| clk | u_canceller.u_update.u_imaginary_gate.u_cell | 143 | 1568, 465 | 11 | 4 | 1.934 | 0.822 | 2.520 | 2.530 | 2.550 | 1.071 | 1.075 | 1.083 |
| clk | u_canceller.u_gains.g_pending\[8\].u_pending_gate.u_cell | 16 | 2004, 457 | 13 | 2 | 2.204 | 0.930 | 2.527 | 2.532 | 2.534 | 1.064 | 1.066 | 1.068 |
| clk | u_synthesis.u_coef_re_gate.u_cell | 16 | 711, 457 | 13 | 2 | 2.243 | 0.937 | 2.533 | 2.534 | 2.535 | 1.061 | 1.062 | 1.063 |
| clk | u_synthesis.u_coef_im_gate.u_cell | 16 | 721, 401 | 13 | 2 | 2.248 | 0.938 | 2.537 | 2.538 | 2.540 | 1.059 | 1.061 | 1.063 |
| clk | u_transform.u_held_gate.u_cell | 20 | 454, 386 | 13 | 2 | 2.243 | 0.938 | 2.537 | 2.539 | 2.540 | 1.063 | 1.064 | 1.065 |
| clk | u_sequencer.u_init_gate.u_cell | 9 | 850, 771 | 13 | 2 | 2.273 | 0.970 | 2.541 | 2.541 | 2.541 | 1.084 | 1.084 | 1.084 |
| clk | u_canceller.u_gains.u_applied_gate.u_cell | 256 | 1996, 457 | 11 | 4 | 1.967 | 0.837 | 2.533 | 2.542 | 2.553 | 1.079 | 1.083 | 1.089 |
| clk | u_state_ports.u_spec_gate.u_cell | 32 | 836, 499 | 13 | 2 | 2.246 | 0.939 | 2.567 | 2.587 | 2.595 | 1.068 | 1.090 | 1.098 |
| clk | u_canceller.u_gains.g_pending\[12\].u_pending_gate.u_cell | 16 | 2004, 503 | 14 | 2 | 2.275 | 0.975 | 2.587 | 2.590 | 2.593 | 1.105 | 1.106 | 1.107 |
| clk | u_canceller.u_gains.g_pending\[13\].u_pending_gate.u_cell | 16 | 1994, 495 | 14 | 2 | 2.282 | 0.977 | 2.588 | 2.595 | 2.602 | 1.103 | 1.106 | 1.109 |
| clk | u_canceller.u_gains.g_pending\[2\].u_pending_gate.u_cell | 16 | 1977, 499 | 14 | 2 | 2.279 | 0.975 | 2.590 | 2.597 | 2.605 | 1.106 | 1.108 | 1.111 |
| clk | u_canceller.u_gains.g_pending\[15\].u_pending_gate.u_cell | 16 | 1982, 480 | 14 | 2 | 2.312 | 0.989 | 2.615 | 2.623 | 2.627 | 1.115 | 1.120 | 1.123 |
| clk | u_canceller.u_gains.g_pending\[3\].u_pending_gate.u_cell | 16 | 1959, 503 | 14 | 2 | 2.315 | 0.990 | 2.628 | 2.633 | 2.639 | 1.121 | 1.123 | 1.125 |
| clk | u_canceller.u_gains.g_pending\[14\].u_pending_gate.u_cell | 16 | 1983, 465 | 14 | 2 | 2.320 | 0.992 | 2.629 | 2.634 | 2.642 | 1.121 | 1.123 | 1.127 |
| clk | u_synthesis.u_bo_gate.u_cell | 32 | 1934, 476 | 14 | 2 | 2.319 | 0.992 | 2.658 | 2.664 | 2.670 | 1.133 | 1.139 | 1.145 |

Registers by the second and third tree cells from the port (below the root buffer, latency buffers and pad cells left out), earliest mean first:

| Clock | Trunk | Third cell at (um) | Registers | Slow min | Slow mean | Slow max | Fast min | Fast mean | Fast max |
|---|---|---|---|---|---|---|---|---|---|
| clk | clkbuf_0_clk / clkbuf_1_0_0_clk | 1123, 484 | 2257 | 2.210 | 2.398 | 2.595 | 0.946 | 1.019 | 1.102 |
| clk | clkbuf_0_clk / clkbuf_1_1_0_clk | 1199, 488 | 3155 | 2.235 | 2.456 | 2.670 | 0.947 | 1.038 | 1.145 |
| clk | clkbuf_regs_0_clk / clkbuf_0_clk_regs | 1055, 503 | 968 | 2.312 | 2.480 | 2.636 | 0.988 | 1.058 | 1.146 |

Mean late latency at the slow corner on tiles of 260 um, north at the top, registers in parentheses:

| Clock | Tile from y (um) | x 0 | x 260 | x 520 | x 780 | x 1040 | x 1300 | x 1560 | x 1819 |
|---|---|---|---|---|---|---|---|---|---|
| clk | 780 | 2.475 (60) | 2.421 (46) | 2.424 (70) | 2.490 (51) | 2.504 (53) | 2.456 (112) | 2.470 (111) | 2.449 (85) |
| clk | 520 | 2.427 (220) | 2.420 (238) | 2.413 (181) | 2.416 (210) | 2.430 (189) | 2.463 (240) | 2.438 (297) | 2.506 (450) |
| clk | 260 | 2.429 (252) | 2.453 (443) | 2.432 (310) | 2.442 (259) | 2.451 (357) | 2.456 (302) | 2.413 (115) | 2.528 (473) |
| clk | 0 | 2.376 (198) | 2.367 (426) | 2.372 (371) | 2.432 (70) | 2.361 (43) | 2.386 (81) | 2.367 (59) | 2.425 (8) |

Earliest and latest five registers of each clock at the slow corner:

| Clock | Pin | Gate | Cells above gate | Cells below | Latency buffers | x (um) | y (um) | Slow late (ns) |
|---|---|---|---|---|---|---|---|---|
| clk | u_analysis.g_operand\[1\].operand_im\[8\]$_DFF_P_/CLK | u_analysis.g_operand\[1\].u_operand_gate.u_cell | 9 | 4 | 2 | 59 | 658 | 2.210 |
| clk | u_analysis.g_operand\[1\].operand_re\[2\]$_DFF_P_/CLK | u_analysis.g_operand\[1\].u_operand_gate.u_cell | 9 | 4 | 2 | 497 | 733 | 2.211 |
| clk | u_analysis.g_operand\[1\].operand_re\[3\]$_DFF_P_/CLK | u_analysis.g_operand\[1\].u_operand_gate.u_cell | 9 | 4 | 2 | 519 | 722 | 2.211 |
| clk | u_analysis.g_operand\[1\].operand_im\[10\]$_DFF_P_/CLK | u_analysis.g_operand\[1\].u_operand_gate.u_cell | 9 | 4 | 2 | 13 | 658 | 2.211 |
| clk | u_analysis.g_operand\[1\].operand_im\[11\]$_DFF_P_/CLK | u_analysis.g_operand\[1\].u_operand_gate.u_cell | 9 | 4 | 2 | 8 | 643 | 2.212 |
| clk | u_synthesis.bo_im\[7\]$_DFF_PN0_/CLK | u_synthesis.u_bo_gate.u_cell | 14 | 2 | 7 | 1969 | 503 | 2.668 |
| clk | u_synthesis.bo_im\[2\]$_DFF_PN0_/CLK | u_synthesis.u_bo_gate.u_cell | 14 | 2 | 7 | 1971 | 507 | 2.670 |
| clk | u_synthesis.bo_im\[11\]$_DFF_PN0_/CLK | u_synthesis.u_bo_gate.u_cell | 14 | 2 | 7 | 1965 | 480 | 2.670 |
| clk | u_synthesis.bo_re\[10\]$_DFF_PN0_/CLK | u_synthesis.u_bo_gate.u_cell | 14 | 2 | 7 | 1964 | 488 | 2.670 |
| clk | u_synthesis.bo_re\[7\]$_DFF_PN0_/CLK | u_synthesis.u_bo_gate.u_cell | 14 | 2 | 7 | 1962 | 484 | 2.670 |

| Memory clock pin | Gate | Tree cells | Slow early | Slow late | Fast early | Fast late |
|---|---|---|---|---|---|---|
| u_history.u_ram/A_CLK | none | 18 | 2.325 | 2.570 | 0.997 | 1.102 |
| u_states.u_ram/A_CLK | none | 17 | 2.288 | 2.529 | 0.977 | 1.080 |
| u_states.u_ram/B_CLK | none | 17 | 2.288 | 2.529 | 0.977 | 1.080 |
| u_weights.u_ram/A_CLK | none | 17 | 2.208 | 2.441 | 0.953 | 1.053 |

## Tree cells

Cells reached from a clock port through clock nets. A dummy load is a cell on a clock net whose output is left open (the tree builder's clkload cells).

| Kind | Cells | Area (um2) | Masters |
|---|---|---|---|
| Clock buffers | 1680 | 51732 | sg13g2_buf_16 556, sg13g2_buf_8 1124 |
| Clock gates | 78 | 2406 | sg13g2_slgcp_1 78 |
| Latency buffers (delaybuf_) | 75 | 3402 | sg13g2_buf_16 75 |
| Dummy loads | 324 | 2749 | sg13g2_buf_8 41, sg13g2_inv_1 212, sg13g2_inv_4 31, sg13g2_inv_2 40 |

| Repair buffers | Cells | Area (um2) | Masters |
|---|---|---|---|
| ECO buffers (eco_drive_) | 5 | 73 | sg13g2_buf_4 5 |
| ECO buffers (eco_load_) | 2 | 29 | sg13g2_buf_4 2 |
| ECO buffers (eco_slew_) | 8 | 116 | sg13g2_buf_4 8 |
| Hold buffers added after the tree stage | 102 | 1666 | sg13g2_dlygate4sd3_1 102 |
| Hold buffers from the tree stage | 611 | 9977 | sg13g2_dlygate4sd3_1 611 |

## Clock power

Typical corner, sign-off's activity file build/signoff/sfc_band/activity/activity.tcl. Groups are report_power's; the tree's kinds sum instance_power over their cells, with the switching power of the nets that they drive.

| Group | Internal (mW) | Switching (mW) | Leakage (mW) | Total (mW) |
|---|---|---|---|---|
| Clock | 10.922 | 6.994 | 0.004 | 17.919 |
| Sequential | 21.806 | 1.560 | 0.011 | 23.378 |
| Combinational | 4.625 | 8.618 | 0.011 | 13.254 |
| Macro | 6.731 | 0.000 | 0.003 | 6.734 |
| Total | 44.085 | 17.171 | 0.029 | 61.284 |
| Clock buffers | 8.815 | 6.411 | 0.003 | 15.229 |
| Latency buffers (delaybuf_) | 1.523 | 0.518 | 0.000 | 2.041 |
| Clock gates | 0.263 | 0.065 | 0.000 | 0.328 |
| Dummy loads | 0.321 | 0.000 | 0.000 | 0.321 |
