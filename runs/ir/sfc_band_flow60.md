# run flow-60, commit de2eb09: make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--record RUN=flow-60
# written by scripts/record_run.py from the build folder's reports

IR drop from build/signoff/sfc_band/ir

| Net | Supply (V) | Pins | Worst drop (mV) | Mean drop (mV) | Worst at (um) |
|---|---|---|---|---|---|
| VDD | 1.200 | 133796 | 0.961 | 0.298 | 924.96, 797.58 |
| VSS | 0.000 | 133793 | 1.001 | 0.294 | 1569.60, 491.40 |
