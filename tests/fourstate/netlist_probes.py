#!/usr/bin/env python3
"""Netlist probes for the band D power run

Writes an include file for tests/fourstate/bandd_power_tb.sv from a flat netlist of retezat_sfc:
the force and release of every net on an output port of u_band_d, and the output pins of every
flip-flop and latch of the top's own logic. Any netlist line that cannot be read stops the script.
"""

import re
import sys

PARTITION_RTL = "rtl/sfc_band.sv"
SEQUENTIAL = re.compile(r"^sg13g2_(s?df\w+|dl\w+)$")
STATE_PINS = ("Q", "Q_N")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET_BIT = re.compile(r"^(" + IDENTIFIER + r")(?:\s*\[(\d+)(?::(\d+))?\])?$")


def fail(text):
    print(f"netlist_probes: {text}")
    sys.exit(1)


def partition_outputs():
    with open(PARTITION_RTL) as handle:
        text = handle.read()
    names = re.findall(r"^\s*output\s+logic\s+(?:\[[^\]]+\]\s*)?(\w+)", text, re.M)
    if not names:
        fail(f"no output ports read from {PARTITION_RTL}")
    return names


def statements(text):
    """Split a module body into cell instances: (type, name, connection text)."""
    pattern = re.compile(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\((.*?)\);", re.M | re.S)
    return pattern.findall(text)


def connections(body):
    pins = {}
    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
        pins[pin] = expression.strip()
    return pins


def split_bits(expression, declared):
    """Return the net bits of a connection, most significant first; None for a constant bit."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"unreadable concatenation: {expression}")
        parts = [part.strip() for part in expression[1:-1].split(",")]
        bits = []
        for part in parts:
            bits += split_bits(part, declared)
        return bits
    constant = re.match(r"^(\d+)'[bh]([0-9a-fA-FxXzZ_]+)$", expression)
    if constant:
        return [None] * int(constant.group(1))
    match = NET_BIT.match(expression)
    if not match:
        fail(f"unreadable net: {expression}")
    name, high, low = match.groups()
    if high is None:
        width = declared.get(name)
        if width is None:
            return [name]
        return [f"{name}[{index}]" for index in range(width[0], width[1] - 1, -1)]
    if low is None:
        return [f"{name}[{high}]"]
    step = -1 if int(high) >= int(low) else 1
    return [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]


def reference(net):
    # Keep the space that ends an escaped identifier
    if net.startswith("\\"):
        base, _, rest = net.partition(" ")
        return f"dut.{net}" if rest else f"dut.{net} "
    return f"dut.{net}"


def main():
    if len(sys.argv) != 3:
        fail("usage: netlist_probes.py NETLIST OUTPUT.svh")
    netlist, output = sys.argv[1], sys.argv[2]
    with open(netlist) as handle:
        text = handle.read()

    # Take the top module's body
    top = re.search(r"^module\s+retezat_sfc\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not top:
        fail(f"no module retezat_sfc in {netlist}")
    body = re.sub(r"\(\*.*?\*\)", "", top.group(1), flags=re.S)
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
    body = re.sub(r"//[^\n]*", "", body)

    # Read the vector declarations
    declared = {}
    for high, low, names in re.findall(r"^\s*(?:wire|input|output|reg)\s+\[(\d+):(\d+)\]\s+([^;]+);", body, re.M):
        for name in names.split(","):
            declared[name.strip()] = (int(high), int(low))

    cells = statements(body)
    band_d = [cell for cell in cells if cell[0] == "sfc_band" and cell[1].strip().lstrip("\\") == "u_band_d"]
    if len(band_d) != 1:
        fail(f"expected one sfc_band u_band_d in {netlist}, found {len(band_d)}")
    band_pins = connections(band_d[0][2])

    # Force every connected output net of u_band_d
    forced = []
    for port in partition_outputs():
        if port not in band_pins:
            fail(f"u_band_d output {port} is not connected in {netlist}")
        bits = split_bits(band_pins[port], declared)
        if not bits:
            print(f"netlist_probes: u_band_d output {port} left open")
        for bit in bits:
            if bit is None:
                fail(f"u_band_d output {port} is tied to a constant")
            forced.append((port, bit))

    if not forced:
        fail(f"no output net of u_band_d to force in {netlist}")

    # Output pins of the top's own flip-flops and latches
    state = []
    for cell_type, name, pins_text in cells:
        if not SEQUENTIAL.match(cell_type):
            continue
        pins = connections(pins_text)
        found = [pin for pin in STATE_PINS if pin in pins and pins[pin]]
        if not found:
            fail(f"no output pin connected on {cell_type} {name}")
        for pin in found:
            state.append((name.strip(), pin))
    if not state:
        fail(f"no flip-flop found in {netlist}")

    # Write the include file
    lines = [f"// Generated by tests/fourstate/netlist_probes.py from {netlist}; do not edit", ""]
    lines.append(f"localparam int FORCED_NETS = {len(forced)};")
    lines.append(f"localparam int STATE_BITS = {len(state)};")
    lines.append("")
    lines.append("task automatic force_band_d_outputs();")
    for port, bit in forced:
        lines.append(f"  force {reference(bit)}= 1'bx;")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic release_band_d_outputs();")
    for port, bit in forced:
        lines.append(f"  release {reference(bit)};")
    lines.append("endtask")
    lines.append("")
    lines.append("function automatic int forced_known();")
    lines.append("  int known = 0;")
    for port, bit in forced:
        lines.append(f"  if ({reference(bit)} !== 1'bx) known++;")
    lines.append("  return known;")
    lines.append("endfunction")
    lines.append("")
    lines.append("wire [STATE_BITS-1:0] state_q = {")
    refs = [f"  dut.{name} .{pin}" if name.startswith("\\") else f"  dut.{name}.{pin}" for name, pin in state]
    lines.append(",\n".join(reversed(refs)))
    lines.append("};")
    lines.append("")
    groups = []
    group_of = []
    for name, pin in state:
        group = re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_\w+$", "", name.strip().lstrip("\\")))
        if group not in groups:
            groups.append(group)
        group_of.append(groups.index(group))
    lines.append(f"localparam int STATE_GROUPS = {len(groups)};")
    lines.append("")
    lines.append("function automatic int state_group(input int index);")
    lines.append("  case (index)")
    for index, group in enumerate(group_of):
        lines.append(f"    {index}: return {group};")
    lines.append("    default: return 0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic string group_name(input int group);")
    lines.append("  case (group)")
    for index, group in enumerate(groups):
        lines.append(f"    {index}: return \"{group}\";")
    lines.append("    default: return \"?\";")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic string state_name(input int index);")
    lines.append("  case (index)")
    for index, (name, pin) in enumerate(state):
        lines.append(f"    {index}: return \"{name.lstrip(chr(92))}.{pin}\";")
    lines.append("    default: return \"?\";")
    lines.append("  endcase")
    lines.append("endfunction")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"netlist_probes: {len(forced)} band D output nets, {len(state)} state bits, into {output}")


if __name__ == "__main__":
    main()
