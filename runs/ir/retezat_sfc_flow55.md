# run flow-55, commit 94960e6 (layout ab49794): make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--record RUN=flow-55 at ab49794; signoff run at 94960e6 on its build
# written by scripts/record_run.py from the build folder's reports

IR drop from build/signoff/retezat_sfc/ir

| Net | Supply (V) | Pins | Worst drop (mV) | Mean drop (mV) | Worst at (um) |
|---|---|---|---|---|---|
| VDD | 1.200 | 138745 | 7.735 | 3.522 | 2239.75, 1032.22 |
| VDD_D | 1.200 | 1 | 2.035 | 2.035 | 1148.66, 3900.96 |
| VSS | 0.000 | 138745 | 2.838 | 0.229 | 21.60, 2449.44 |
