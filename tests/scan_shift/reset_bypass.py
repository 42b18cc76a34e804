#!/usr/bin/env python3
# Netlist with a test-mode bypass on every reset that follows a scan flop

import argparse
import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
import chains  # noqa: E402
import netlist  # noqa: E402
import scan_shift  # noqa: E402

parser = argparse.ArgumentParser(description="Model a reset bypass: OR test_mode into each reset pin that follows "
                                             "a scan flop, leaving the chains as they are")
parser.add_argument("top")
parser.add_argument("band")
parser.add_argument("bypassed")
arguments = parser.parse_args()

# Find the reset pins behind scan flops
modules = netlist.read_netlist([arguments.top, arguments.band])
files = [scan_shift.kit_path("sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
files += [scan_shift.kit_path("sg13g2_sram", "lib", f"{cell}_typ_1p20V_25C.lib")
          for cell in scan_shift.memory_cells(modules)]
library = netlist.read_liberty(files)
for name, module in modules.items():
    cell = netlist.Cell(name)
    cell.directions = dict(module.directions)
    library[name] = cell
tracer = chains.Tracer(modules, library)
graph = tracer.graph("retezat_sfc")
resets = tracer.reset_sources("retezat_sfc")
if not resets:
    sys.exit("no scan flop drives a reset")
by_net = {}
for flop, pins in resets.items():
    for item in pins:
        instance, pin = item.rsplit("/", 1)
        by_net.setdefault(graph.net(instance, pin), set()).add((instance, pin))
print(f"bypass: {sum(len(pins) for pins in by_net.values())} reset pins on {len(by_net)} nets behind "
      f"{len(resets)} scan flops")

with open(arguments.top) as handle:
    text = handle.read()

# Index the instances once
starts = {}
for match in re.finditer(r"\n\s*[A-Za-z_]\S*\s+\\?(\S+)\s*\(", text):
    starts[match.group(1)] = match.end()

# Move each reset pin to an OR of its net and test_mode
edits = []
cells = []
for index, (net, pins) in enumerate(sorted(by_net.items())):
    bypass = f"reset_bypass_{index}"
    for instance, pin in pins:
        start = starts.get(instance)
        if start is None:
            sys.exit(f"no instance {instance} in {arguments.top}")
        end = text.index(");", start)
        found = re.compile(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)").search(text, start, end)
        if not found:
            sys.exit(f"no pin {pin} on {instance}")
        edits.append((found.start(1), found.end(1), bypass))
    source = "\\" + net + " " if re.search(r"[^A-Za-z0-9_]", net) else net
    cells.append(f" wire {bypass};\n sg13g2_or2_1 reset_bypass_gate_{index} (.A({source}), .B(test_mode), "
                 f".X({bypass}));\n")

for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
end = text.rindex("endmodule")
text = text[:end] + "".join(cells) + text[end:]
with open(arguments.bypassed, "w") as handle:
    handle.write(text)
print(f"bypass: wrote {arguments.bypassed}")
