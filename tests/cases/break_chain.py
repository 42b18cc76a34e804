#!/usr/bin/env python3
# Netlist with one scan flop taken off its chain

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Tie one scan flop's SCD (a cut link) or SCE (a flop that never shifts) low")
parser.add_argument("good")
parser.add_argument("bad")
parser.add_argument("--pin", choices=["SCD", "SCE"], default="SCD")
parser.add_argument("--index", type=int, default=3000, help="which scan flop of the file, counted from 0")
arguments = parser.parse_args()

with open(arguments.good) as handle:
    text = handle.read()

# Find the scan flop and its pin
flops = list(re.finditer(r"\n\s*sg13g2_sdfrbpq_\d+\s+(\S+)\s*\((.*?)\);", text, re.DOTALL))
if len(flops) <= arguments.index:
    sys.exit(f"only {len(flops)} scan flops in {arguments.good}")
flop = flops[arguments.index]
body = flop.group(2)
pin = re.search(r"\." + arguments.pin + r"\s*\(([^()]*)\)", body)
if not pin:
    sys.exit(f"{flop.group(1)} has no {arguments.pin} connection")

# Tie the pin low
start = flop.start(2) + pin.start(1)
text = text[:start] + "1'b0" + text[flop.start(2) + pin.end(1):]
with open(arguments.bad, "w") as handle:
    handle.write(text)
print(f"break: {flop.group(1)}/{arguments.pin} tied low, was {pin.group(1).strip()}")
