# run release-1.0, commit fedb986: make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--release RUN=release-1.0
# written by scripts/record_run.py from the build folder's reports

IR drop from build/signoff/retezat_sfc/ir

| Net | Supply (V) | Pins | Worst drop (mV) | Mean drop (mV) | Worst at (um) |
|---|---|---|---|---|---|
| VDD | 1.200 | 138113 | 8.048 | 3.524 | 2193.84, 1077.30 |
| VDD_D | 1.200 | 1 | 2.035 | 2.035 | 1148.66, 3900.96 |
| VSS | 0.000 | 138113 | 3.948 | 0.233 | 60.24, 2449.83 |
