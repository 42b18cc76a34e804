#!/usr/bin/env python3
"""Run record from a finished build"""

import argparse
import json
import shutil
import sys
from pathlib import Path

LEVELS = {"sfc_band": "sfc_band", "retezat_sfc": "top"}


def fail(message):
    print(f"record_run: FAIL {message}")
    sys.exit(1)


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty {path}")
    return path


def signoff_text(report_path, header):
    report = json.loads(need(report_path).read_text())
    checks = report.get("checks")
    verdict = report.get("verdict")
    if not isinstance(checks, dict) or not checks or verdict is None:
        fail(f"{report_path} holds no checks or no verdict")
    lines = list(header)
    lines.append(f"verdict: {verdict}")
    for name, check in checks.items():
        status = check.get("status")
        if status is None:
            fail(f"{report_path}: check {name} has no status")
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        lines.append(f"{status.upper():5} {name:12} {passed} of {len(items)} items passed")
        for item in items:
            if item.get("status") != "pass":
                lines.append(f"      {item.get('status')}: {item.get('name')}: {item.get('text', '')}")
        for note in check.get("notes", []):
            lines.append(f"      note: {note}")
        for figure, value in sorted((check.get("figures") or {}).items()):
            lines.append(f"      figure {figure} = {value.get('value')}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tag", required=True, help="suffix of the record files, such as release10")
    parser.add_argument("--run", required=True, help="run name, such as release-1.0")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--command", required=True, help="the make command of the run")
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--runs", default=Path("runs"), type=Path)
    args = parser.parse_args()

    header = [f"# run {args.run}, commit {args.commit}: {args.command}",
              "# written by scripts/record_run.py from the build folder's reports"]
    runs = args.runs
    build = args.build

    # Sign-off of each level
    for level, short in LEVELS.items():
        text = signoff_text(build / "signoff" / level / "report.json", header)
        (runs / f"signoff_{short}_{args.tag}.txt").write_text(text)
        print(f"record_run: sign-off of {level}: {text.splitlines()[2]}")

    # Flat timing, layout figures, clock report, IR maps and acceptance logs
    copies = [
        (build / "measure/flat_timing/flat_timing.txt", runs / f"flat_timing_{args.tag}.txt"),
        (build / "measure/layout_sfc_band.md", runs / f"measure/layout_sfc_band_{args.tag}.md"),
        (build / "measure/layout_retezat_sfc.md", runs / f"measure/layout_retezat_sfc_{args.tag}.md"),
        (build / "clock_report/clock_sfc_band.md", runs / f"clock_sfc_band_{args.tag}.md"),
        (build / "clock_report/clock_retezat_sfc.md", runs / f"clock_retezat_sfc_{args.tag}.md"),
        (build / "measure/ir_sfc_band/ir_maps.md", runs / f"ir/sfc_band_{args.tag}.md"),
        (build / "measure/ir_retezat_sfc/ir_maps.md", runs / f"ir/retezat_sfc_{args.tag}.md"),
    ]
    for check in ("ir", "bandd", "domains"):
        copies.append((build / f"acceptance/acceptance-{check}.log", runs / f"acceptance/acceptance-{check}_{args.tag}.txt"))
    for source, target in copies:
        text = need(source).read_text()
        prefix = "\n".join(header) + "\n\n"
        if target.suffix == ".txt" and target.parent.name == "acceptance":
            lines = text.splitlines()
            text = "\n".join(lines[-40:]) + "\n"
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(prefix + text)
        print(f"record_run: {source} -> {target}")

    # IR map pictures, which carry no run name
    for level, nets in (("sfc_band", ("VDD", "VSS")), ("retezat_sfc", ("VDD", "VDD_D", "VSS"))):
        for net in nets:
            source = need(build / f"measure/ir_{level}/{net}.png")
            shutil.copyfile(source, runs / f"ir/{level}_{net}.png")
            print(f"record_run: {source} -> {runs}/ir/{level}_{net}.png")

    # Antenna reading of the stricter deck
    for level in LEVELS:
        source = build / "antenna" / level / "summary.txt"
        if source.is_file():
            target = runs / f"antenna_strict_{level}_{args.tag}.txt"
            target.write_text("\n".join(header) + "\n\n" + source.read_text())
            print(f"record_run: {source} -> {target}")
        else:
            fail(f"missing {source}")
    print("record_run: done")


if __name__ == "__main__":
    main()
