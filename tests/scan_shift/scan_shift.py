#!/usr/bin/env python3
# Scan flush of a placed or final netlist

import argparse
import glob
import os
import shutil
import subprocess
import sys
import time

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
import chains  # noqa: E402
import netlist  # noqa: E402

# Band D's chains pass its input holds and west clamps, whose other input is 1 once band D is on. The top's scan_out
# gates pass a chain while scan_en is 1.
LEVELS = {
    "band": {"module": "sfc_band", "bench": "band_tb", "chains": 8, "gates": [], "port_gates": []},
    "top": {"module": "retezat_sfc", "bench": "top_tb", "chains": 20,
            "gates": [r"^u_input\.u_hold_west\.", r"^u_clamp_west\."],
            "port_gates": [(r"^scan_out_gate_", "scan_en")]},
}


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def run(command, log, **options):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-25:]
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), last lines of {log}:\n" + "".join(tail))


def kit_path(*parts):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    path = os.path.join(kit, "ihp-sg13g2", "libs.ref", *parts)
    if not glob.glob(path):
        raise CheckError(f"missing kit file {path}")
    return path


# Write a netlist from a database when the database is newer
def netlist_from(odb, path, work, threads):
    if not os.path.exists(odb):
        raise CheckError(f"missing database {odb}")
    if os.path.exists(path) and os.path.getmtime(path) > os.path.getmtime(odb):
        say(f"netlist: {path} is newer than {odb}")
        return path
    say(f"netlist: writing {path} from {odb}")
    environment = dict(os.environ, DB=os.path.abspath(odb), NETLIST=os.path.abspath(path))
    run(["openroad", "-exit", "-no_init", "-threads", str(threads), os.path.join(here, "write_netlist.tcl")],
        os.path.join(work, os.path.basename(path) + ".log"), env=environment)
    return path


def memory_cells(modules):
    used = {instance.cell for module in modules.values() for instance in module.instances.values()}
    return sorted(cell for cell in used if cell.startswith("RM_IHPSG13"))


# Trace every chain in the netlist and check that each scan flop is on exactly one
def trace(modules, library, level, selected, report):
    top = LEVELS[level]["module"]
    tracer = chains.Tracer(modules, library, LEVELS[level]["gates"], LEVELS[level]["port_gates"])
    problems = []
    lengths = {}
    inversions = {}
    members = {}
    for chain in selected:
        start, flops, inverted, problem = tracer.segment(top, f"scan_out[{chain}]")
        if problem:
            problems.append(f"chain {chain} is broken: {problem}")
            say(f"trace: chain {chain} broken: {problem}")
            continue
        if start != f"scan_in[{chain}]":
            problems.append(f"chain {chain} starts at {start}, not scan_in[{chain}]")
        lengths[chain] = len(flops)
        inversions[chain] = inverted
        for flop in flops:
            members.setdefault(flop, []).append(chain)
        say(f"trace: chain {chain} from {start}, {len(flops)} flops" + (", inverting" if inverted else ""))
        report.write(f"chain {chain}: {len(flops)} flops from {start}\n")
        for flop in flops:
            report.write(f"  {flop}\n")
    # Async resets must not follow a register that shifts
    resets = tracer.reset_sources(top)
    for flop, pins in sorted(resets.items()):
        chain = members.get(flop, ["none"])[0]
        shown = ", ".join(pins[:3]) + (f" and {len(pins) - 3} more" if len(pins) > 3 else "")
        say(f"trace: scan flop {flop} (chain {chain}) drives the reset of {shown}")
        problems.append(f"scan flop {flop} on chain {chain} drives {len(pins)} asynchronous resets, "
                        f"so the shift can clear registers")
    say(f"trace: {len(resets)} scan flops drive an asynchronous reset")

    if tracer.passed:
        say(f"trace: chains pass {len(tracer.passed)} AND gates (band D holds and clamps, scan_out gates)")
    scan_flops = tracer.scan_flops(top)
    missing = [flop for flop in scan_flops if flop not in members]
    if len(selected) < LEVELS[level]["chains"]:
        say(f"trace: only chains {selected[0]} to {selected[-1]} selected, so flops off them are not counted")
        missing = []
    repeated = [flop for flop, found in members.items() if len(found) > 1]
    say(f"trace: {len(scan_flops)} scan flops in {top}, {len(members)} on the chains")
    for flop in missing[:10]:
        problems.append(f"scan flop {flop} is on no chain")
    if len(missing) > 10:
        problems.append(f"{len(missing) - 10} more scan flops are on no chain")
    for flop in repeated[:10]:
        problems.append(f"scan flop {flop} is on chains {members[flop]}")
    if not scan_flops:
        problems.append(f"no scan flops in {top}")
    return lengths, inversions, problems


# Cell models: the kit's Liberty through yosys, the clock gates written out, the memories' own models
def models(work, modules):
    liberty = kit_path("sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    cells = os.path.join(work, "cells.v")
    say(f"models: cells from {liberty}")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
        os.path.join(work, "cells.log"))
    sources = [cells, os.path.join(here, "clock_gates.v")]
    memory = kit_path("sg13g2_sram", "verilog")
    used = memory_cells(modules)
    if used:
        sources += [kit_path("sg13g2_sram", "verilog", f"{cell}.v") for cell in used]
        sources += [kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                    kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
        say(f"models: memories {' '.join(used)} from {memory}")
    return sources


def simulate(work, sources, level, cycles, threads):
    if not shutil.which("verilator"):
        raise CheckError("verilator is not installed")
    bench = LEVELS[level]["bench"]
    objects = os.path.join(work, "obj_" + level)
    say(f"build: verilator into {objects}")
    start = time.time()
    run(["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", bench, "-Mdir", objects,
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "+define+FUNCTIONAL", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique"]
        + sources + [os.path.join(here, bench + ".sv")], os.path.join(work, f"build_{level}.log"))
    say(f"build: {time.time() - start:.0f} s")
    dump = os.path.join(work, f"{level}_shift.txt")
    if os.path.exists(dump):
        os.remove(dump)
    start = time.time()
    log = os.path.join(work, f"sim_{level}.log")
    say(f"sim: {cycles} shift cycles, log in {log}")
    with open(log, "w") as handle:
        process = subprocess.Popen([os.path.join(objects, "V" + bench), f"+cycles={cycles}", f"+dump={dump}",
                                    "+verilator+seed+7", "+verilator+rand+reset+2"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            print("  " + line.rstrip(), flush=True)
        process.wait()
    say(f"sim: {time.time() - start:.0f} s")
    with open(log) as handle:
        text = handle.read()
    problems = [line[6:] for line in text.splitlines() if line.startswith("FAIL: ")]
    if process.returncode != 0 or "shift: done" not in text:
        raise CheckError("; ".join(problems + [f"simulation did not finish its shift (exit {process.returncode}), "
                                               f"see {log}"]))
    return dump, problems


# Find the delay at which each chain's output repeats its input
def compare(dump, lengths, inversions, selected):
    with open(dump) as handle:
        rows = [line.split() for line in handle if line.strip()]
    if not rows:
        raise CheckError(f"{dump} is empty")
    cycles = len(rows)
    problems = []
    for chain in selected:
        sent = 0
        seen = 0
        for cycle, (given, taken) in enumerate(rows):
            sent |= ((int(given, 16) >> chain) & 1) << cycle
            seen |= ((int(taken, 16) >> chain) & 1) << cycle
        if inversions.get(chain):
            sent ^= (1 << cycles) - 1
        matches = []
        for delay in range(1, cycles - 64):
            window = (1 << (cycles - delay)) - 1
            if (seen >> delay) & window == sent & window:
                matches.append(delay)
        length = lengths.get(chain)
        traced = f"{length} flops traced" if length is not None else "broken in the trace"
        found = "after " + ", ".join(str(delay) for delay in matches[:5]) + " cycles" if matches else "at no delay"
        if length is not None and matches == [length]:
            say(f"compare: chain {chain} returns its input after {length} cycles, as traced")
        else:
            say(f"compare: chain {chain} returns its input {found}, {traced}")
            problems.append(f"chain {chain} returns its input {found}, {traced}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--odb", help="database to write the level's netlist from")
    parser.add_argument("--netlist", help="the level's netlist, when no database is given")
    parser.add_argument("--band-odb", help="the partition's database, for the top")
    parser.add_argument("--band-netlist", help="the partition's netlist, for the top")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--margin", type=int, default=200, help="cycles shifted beyond the longest chain")
    parser.add_argument("--chains", help="first and last chain to check, as in 0-15; default every chain")
    arguments = parser.parse_args()

    level = arguments.level
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    module = LEVELS[level]["module"]
    problems = []
    selected = list(range(LEVELS[level]["chains"]))
    if arguments.chains:
        first, last = (int(part) for part in arguments.chains.split("-"))
        selected = list(range(first, last + 1))
    try:
        # Netlists
        if arguments.odb:
            arguments.netlist = netlist_from(arguments.odb, os.path.join(work, f"{module}.v"), work, arguments.threads)
        if not arguments.netlist or not os.path.exists(arguments.netlist):
            raise CheckError(f"missing netlist {arguments.netlist}")
        paths = [arguments.netlist]
        if level == "top":
            if arguments.band_odb:
                arguments.band_netlist = netlist_from(arguments.band_odb, os.path.join(work, "sfc_band.v"), work,
                                                      arguments.threads)
            if not arguments.band_netlist or not os.path.exists(arguments.band_netlist):
                raise CheckError(f"missing partition netlist {arguments.band_netlist}")
            paths.append(arguments.band_netlist)

        # Read and trace
        say(f"read: {' '.join(paths)}")
        modules = netlist.read_netlist(paths)
        if module not in modules:
            raise CheckError(f"no module {module} in {' '.join(paths)}")
        liberty = [kit_path("sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
        liberty += [kit_path("sg13g2_sram", "lib", f"{cell}_typ_1p20V_25C.lib") for cell in memory_cells(modules)]
        library = netlist.read_liberty(liberty)
        for name, found in modules.items():
            cell = netlist.Cell(name)
            cell.directions = dict(found.directions)
            library[name] = cell
        with open(os.path.join(work, f"{level}_chains.txt"), "w") as report:
            lengths, inversions, found = trace(modules, library, level, selected, report)
        problems += found
        if not lengths:
            raise CheckError("no chain could be traced")

        # Simulate and compare
        sources = models(work, modules) + paths
        cycles = max(lengths.values()) + arguments.margin
        dump, found = simulate(work, sources, level, cycles, arguments.threads)
        problems += compare(dump, lengths, inversions, selected) + found
    except (CheckError, netlist.NetlistError, OSError) as error:
        problems.append(str(error))

    for problem in problems:
        say(f"FAIL: {problem}")
    unchecked = [chain for chain in range(LEVELS[level]["chains"]) if chain not in selected]
    if unchecked:
        say(f"scan shift {level}: chains {unchecked[0]} to {unchecked[-1]} not checked")
    say(f"scan shift {level}: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
