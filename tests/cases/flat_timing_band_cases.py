#!/usr/bin/env python3
"""Flat timing's bad partition SPEFs"""

# Writes the two partition SPEFs that must stop tests/flat_timing/flat_timing.sh: one whose nets are named from the
# top (u_band_a/...), which the reader cannot find, and one holding only three port nets, which leaves nearly every
# driver unannotated. Usage: flat_timing_band_cases.py OUT_DIR
import os
import sys

CASES = {
    "partial": '*SPEF "ieee 1481-1999"\n*DESIGN "sfc_band"\n*DATE "hand-written test case"\n*VENDOR "Retezat-SFC"\n*PROGRAM "hand-written for tests/flat_timing"\n*VERSION "1.0"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS\nrst_n I\nscan_en I\ntest_mode I\n\n*D_NET rst_n 0.002\n*CONN\n*P rst_n I\n*CAP\n1 rst_n 0.002\n*END\n\n*D_NET scan_en 0.002\n*CONN\n*P scan_en I\n*CAP\n1 scan_en 0.002\n*END\n\n*D_NET test_mode 0.002\n*CONN\n*P test_mode I\n*CAP\n1 test_mode 0.002\n*END\n',
    "prefixed": '*SPEF "ieee 1481-1999"\n*DESIGN "sfc_band"\n*DATE "hand-written test case"\n*VENDOR "Retezat-SFC"\n*PROGRAM "hand-written for tests/flat_timing"\n*VERSION "1.0"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n*PORTS\nu_band_a/clk I\nu_band_a/rst_n I\n\n*D_NET u_band_a/clk 0.10547\n*CONN\n*P u_band_a/clk I\n*I u_band_a/wire8635:A I *D sg13g2_buf_16\n*CAP\n1 u_band_a/clk:0 0.0527351\n2 u_band_a/clk:1 0.0527351\n*RES\n1 u_band_a/clk:0 u_band_a/clk:0 1e-06\n2 u_band_a/clk:0 u_band_a/clk 0.002\n3 u_band_a/clk:1 u_band_a/clk:0 1.81064\n4 u_band_a/clk:1 u_band_a/wire8635:A 0.002\n*END\n\n*D_NET u_band_a/rst_n 0.0021\n*CONN\n*P u_band_a/rst_n I\n*CAP\n1 u_band_a/rst_n 0.0021\n*END\n',
}


def main():
    if len(sys.argv) != 2:
        print("usage: flat_timing_band_cases.py OUT_DIR")
        return 2
    os.makedirs(sys.argv[1], exist_ok=True)
    for name, text in CASES.items():
        path = os.path.join(sys.argv[1], f"flat_timing_band_{name}.spef")
        with open(path, "w") as handle:
            handle.write(text)
        print(f"cases: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
