# run flow-60, commit de2eb09: make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--record RUN=flow-60
# written by scripts/record_run.py from the build folder's reports

IR drop from build/signoff/retezat_sfc/ir

| Net | Supply (V) | Pins | Worst drop (mV) | Mean drop (mV) | Worst at (um) |
|---|---|---|---|---|---|
| VDD | 1.200 | 138852 | 8.163 | 3.522 | 2215.27, 1024.66 |
| VDD_D | 1.200 | 1 | 2.035 | 2.035 | 1148.66, 3900.96 |
| VSS | 0.000 | 138852 | 4.029 | 0.228 | 83.04, 2449.44 |
