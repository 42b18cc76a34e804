IR drop from sign-off's ir check of the partition, run flow-52 (make ir-maps IR_LEVEL=sfc_band, inside make signoff)

| Net | Supply (V) | Pins | Worst drop (mV) | Mean drop (mV) | Worst at (um) |
|---|---|---|---|---|---|
| VDD | 1.200 | 133619 | 1.213 | 0.287 | 525.60, 812.70 |
| VSS | 0.000 | 133616 | 1.169 | 0.283 | 450.20, 703.38 |
