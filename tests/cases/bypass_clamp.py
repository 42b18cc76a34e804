#!/usr/bin/env python3
# Netlist with one band D clamp bypassed

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Replace one clamp gate of a netlist by a plain wire")
parser.add_argument("good")
parser.add_argument("bad")
parser.add_argument("--clamp", default="u_clamp_east.g_bit[20].u_gate")
arguments = parser.parse_args()

with open(arguments.good) as handle:
    text = handle.read()

# Find the clamp's instance and its data and output nets
name = re.escape("\\" + arguments.clamp)
match = re.search(r"\n\s*sg13g2_and2_\d+\s+" + name + r"\s*\((.*?)\);", text, re.DOTALL)
if not match:
    sys.exit(f"no clamp {arguments.clamp} in {arguments.good}")
pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\S+(?: )?)\s*\)", match.group(1)))
data = pins["A"].strip()
output = pins["X"].strip()

# Put a wire from band D's pin to the clamp's loads in place of the gate; an escaped name ends at a space
wire = f"\n  assign {output} = {data} ;"
text = text[:match.start()] + wire + text[match.end():]
with open(arguments.bad, "w") as handle:
    handle.write(text)
print(f"bypass: {arguments.clamp} removed, {output} now joins {data}")
