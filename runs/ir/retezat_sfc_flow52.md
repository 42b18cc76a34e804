IR drop from sign-off's ir check of the top, run flow-52 (make ir-maps IR_LEVEL=retezat_sfc, inside make signoff)

| Net | Supply (V) | Pins | Worst drop (mV) | Mean drop (mV) | Worst at (um) |
|---|---|---|---|---|---|
| VDD | 1.200 | 139357 | 7.328 | 3.432 | 2193.60, 1069.74 |
| VDD_D | 1.200 | 1 | 1.970 | 1.970 | 1148.66, 3904.74 |
| VSS | 0.000 | 139357 | 2.992 | 0.229 | 63.60, 3439.80 |
