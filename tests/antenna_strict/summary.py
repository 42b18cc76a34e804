#!/usr/bin/env python3
"""Read the stricter antenna deck's markers (KLayout report database) and judge them.

Markers of the cumulative metal ratio rule without a diode (Ant.b, one category a metal level) are grouped by
gate: each gate is listed with its worst cumulative ratio, and one over the limit fails the check. The tool manual
(`signoff help closing`, ihp-sg13g2) lets a ratio up to 220 stand with this deck, against the kit's 200. A marker
of any other rule fails, the via rule Ant.d included, for which no allowance is given. A report that cannot be
read, or a marker whose ratio cannot be read, fails too.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

RATIO_RULES = re.compile(r"^Ant\.b_")


def fail(message):
    print(f"strict_antenna: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=220.0)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {args.report}: {error}")
    if root.find("categories") is None or root.find("items") is None:
        fail(f"{args.report} has no categories or items section")

    gates = {}
    other = []
    for item in root.find("items").iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        polygon = None
        ratios = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                polygon = text.split(":", 1)[1].strip().strip("()")
            match = re.match(r"^\[#(sum_\w+)\] float: (\S+)$", text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        if polygon is None:
            fail(f"a marker of {category} has no polygon")
        if RATIO_RULES.match(category):
            if not ratios:
                fail(f"a marker of {category} at {polygon} gives no cumulative ratio")
            points = [tuple(float(v) for v in p.split(",")) for p in polygon.split(";")]
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            key = (cell, round(x, 3), round(y, 3))
            gate = gates.setdefault(key, {"ratio": 0.0, "rules": set()})
            gate["ratio"] = max(gate["ratio"], max(ratios.values()))
            gate["rules"].add(category)
        else:
            other.append((category, cell, polygon))

    over = [key for key, gate in gates.items() if gate["ratio"] > args.limit]
    lines = [f"report: {args.report}", f"limit: cumulative ratio {args.limit:g}",
             f"gate polygons with ratio markers: {len(gates)}, over the limit: {len(over)}",
             f"markers of other rules: {len(other)}", ""]
    lines.append("| cell | gate centre x, y (um) | worst cumulative ratio | rules | verdict |")
    lines.append("|---|---|---|---|---|")
    for key in sorted(gates, key=lambda k: -gates[k]["ratio"]):
        gate = gates[key]
        verdict = "over the limit" if key in over else "within the limit"
        lines.append(f"| {key[0]} | {key[1]:.3f}, {key[2]:.3f} | {gate['ratio']:.1f} | "
                     f"{' '.join(sorted(gate['rules']))} | {verdict} |")
    for category, cell, polygon in other:
        lines.append(f"| {cell} | {polygon} | - | {category} | fails |")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    if over or other:
        fail(f"{len(over)} gate polygons over a cumulative ratio of {args.limit:g}, {len(other)} markers of other rules")
    print("strict_antenna: PASS")


if __name__ == "__main__":
    main()
