#!/usr/bin/env python3
# Band D power domain audit

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import netlist  # noqa: E402

SEQUENCER_OUTPUTS = ("pwr_d_en", "clock_en", "run", "clamp_release")
CLAMP = re.compile(r"^u_clamp_(east|west)\.")
HOLD = re.compile(r"^(u_input\.)?u_hold_(west|east)\.")
CLOCK_GATE = re.compile(r"^u_bandd_clock_gate\.")


def sequencer_register(name):
    match = re.match(r"^u_bandd_sequencer\.(\w+?)(\$|_reg\b|$)", name)
    return match.group(1) if match else None


class Audit:
    def __init__(self, graph, library, band):
        self.graph = graph
        self.library = library
        self.band = band
        self.instances = graph.module.instances
        self.memo = {}

    def cell(self, instance):
        return self.library[self.instances[instance].cell]

    def inputs(self, instance):
        cell = self.cell(instance)
        return [pin for pin, direction in cell.directions.items() if direction == "input"]

    def is_buffer(self, instance):
        cell = self.cell(instance)
        pins = self.inputs(instance)
        return not cell.sequential and len(pins) == 1 and list(cell.functions.values()) == [pins[0]]

    def is_flop(self, instance):
        cell = self.cell(instance)
        return cell.sequential and not cell.clock_gate

    # Walk back through buffers to the first other driver
    def source(self, net):
        buffers = []
        while True:
            driver = self.graph.driver(net)
            if driver is None or driver[0] in ("const", "port", "multiple"):
                return driver, buffers
            instance, pin = driver
            if instance == self.band or not self.is_buffer(instance):
                return driver, buffers
            buffers.append(instance)
            net = self.graph.net(instance, self.inputs(instance)[0])
            if net is None:
                return None, buffers

    # Value of a net while band D is off: the sequencer's outputs are 0, every other register and port unknown
    def off_value(self, net, depth=0):
        if net in self.memo:
            return self.memo[net]
        value = "x"
        driver = self.graph.driver(net)
        if driver and driver[0] == "const":
            value = driver[1] if driver[1] in "01" else "x"
        elif driver and driver[0] not in ("port", "multiple") and driver[0] != self.band and depth < 60:
            instance, pin = driver
            cell = self.cell(instance)
            if cell.clock_gate:
                values = {name: self.pin_value(instance, name, depth) for name in ("CLK", "GATE", "SCE")}
                value = netlist.conjunction(values["CLK"], netlist.disjunction(values["GATE"], values["SCE"]))
            elif self.is_flop(instance):
                if sequencer_register(instance) in SEQUENCER_OUTPUTS:
                    value = "0"
            elif pin in cell.functions:
                values = {name: self.pin_value(instance, name, depth) for name in self.inputs(instance)}
                value = netlist.evaluate(cell.functions[pin], values)
        self.memo[net] = value
        return value

    def pin_value(self, instance, pin, depth):
        net = self.graph.net(instance, pin)
        return "x" if net is None else self.off_value(net, depth + 1)

    # The data and enable pins of a clamp or hold; placement may have swapped A and B
    def split(self, instance):
        found = {pin: self.control(instance, pin) for pin in ("A", "B")}
        enables = [pin for pin, control in found.items() if control and control[0]]
        if len(enables) != 1:
            return "A", "B"
        enable = enables[0]
        return ("B" if enable == "A" else "A"), enable

    # The sequencer register behind a gate's control pin
    def control(self, instance, pin):
        net = self.graph.net(instance, pin)
        if net is None:
            return None
        driver, _ = self.source(net)
        if driver and driver[0] not in ("const", "port", "multiple") and self.is_flop(driver[0]):
            return sequencer_register(driver[0]), driver[0]
        return None


def library_files(modules):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise netlist.NetlistError("PDK_ROOT is not set")
    files = [f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    used = {instance.cell for module in modules.values() for instance in module.instances.values()}
    for cell in sorted(used):
        if cell.startswith("RM_IHPSG13"):
            found = glob.glob(f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{cell}_typ_1p20V_25C.lib")
            if not found:
                raise netlist.NetlistError(f"no Liberty view of memory {cell}")
            files += found
    for path in files:
        if not os.path.exists(path):
            raise netlist.NetlistError(f"missing Liberty file {path}")
    return files


def main():
    parser = argparse.ArgumentParser(description="Check every net across band D's boundary for a clamp or a hold")
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--top", default="retezat_sfc")
    parser.add_argument("--band", default="u_band_d")
    parser.add_argument("--band-rtl", default="rtl/sfc_band.sv")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = []
    failures = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    # Read the netlist and the cells
    for path in arguments.netlist:
        if not os.path.exists(path):
            print(f"FAIL: missing netlist {path}")
            return 1
    try:
        say(f"audit: reading {' '.join(arguments.netlist)}")
        modules = netlist.read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise netlist.NetlistError(f"no module {arguments.top} in the netlist")
        library = netlist.read_liberty(library_files(modules))
        for name, module in modules.items():
            if name != arguments.top:
                cell = netlist.Cell(name)
                cell.directions = dict(module.directions)
                library[name] = cell
        top = modules[arguments.top]
        if arguments.band not in top.instances:
            raise netlist.NetlistError(f"no instance {arguments.band} in {arguments.top}")
        band_cell = top.instances[arguments.band].cell
        if band_cell not in library:
            library[band_cell] = netlist.read_ansi_ports(arguments.band_rtl, band_cell)
        graph = netlist.Graph(top, library)
    except (OSError, netlist.NetlistError) as error:
        print(f"FAIL: {error}")
        return 1
    if graph.unknown_pins:
        print(f"FAIL: pins without a direction: {' '.join(sorted(set(graph.unknown_pins))[:10])}")
        return 1
    say(f"audit: {len(top.instances)} instances in {arguments.top}")

    audit = Audit(graph, library, arguments.band)
    band = top.instances[arguments.band]
    directions = library[band.cell].directions
    pins = []
    for pin, connection in band.pins.items():
        width = len(netlist.expand(top, connection)) if connection else 1
        names = [pin] if width == 1 else [f"{pin}[{i}]" for i in range(width - 1, -1, -1)]
        pins += [(name, directions.get(pin)) for name in names]
    missing = [pin for pin in directions if pin not in band.pins]
    if missing:
        failures.append(f"{arguments.band} pins not in the netlist: {' '.join(missing)}")

    # Outputs: every load is a clamp's data pin, and the clamp is closed while band D is off
    say("")
    say("Band D outputs")
    say(f"{'pin':<16} {'net':<28} {'clamp':<38} {'enable':<16} {'off'}")
    outputs = 0
    diodes = 0
    for pin, direction in pins:
        if direction != "output":
            continue
        outputs += 1
        net = graph.net(arguments.band, pin)
        if net is None:
            say(f"{pin:<16} {'(open)':<28}")
            continue
        loads = graph.loads.get(net, [])
        if not loads:
            say(f"{pin:<16} {net:<28} {'(no load)':<38}")
        for load in loads:
            instance, load_pin = load
            if instance == "port":
                failures.append(f"{arguments.band}/{pin} (net {net}) drives port {load_pin} without a clamp")
                continue
            cell = top.instances[instance].cell

            # Accept antenna diodes, which have no gate for a floating net to leak through
            if cell.startswith("sg13g2_antennanp"):
                diodes += 1
                say(f"{pin:<16} {net:<28} {instance:<38} {'(diode)':<16} -")
                continue
            data, enable_pin = audit.split(instance) if CLAMP.match(instance) else ("A", "B")
            if not CLAMP.match(instance) or not cell.startswith("sg13g2_and2") or load_pin != data:
                failures.append(f"{arguments.band}/{pin} (net {net}) reaches {instance}/{load_pin} ({cell}) "
                                f"without a clamp")
                continue
            enable = audit.control(instance, enable_pin)
            off = audit.off_value(graph.net(instance, "X"))
            name = enable[0] if enable else "?"
            say(f"{pin:<16} {net:<28} {instance:<38} {name:<16} {off}")
            if not enable or enable[0] != "clamp_release":
                failures.append(f"clamp {instance} is enabled by {enable[1] if enable else 'no sequencer register'}, "
                                f"not the sequencer's clamp_release")
            if off != "0":
                failures.append(f"clamp {instance} does not hold 0 while band D is off (reads {off})")

    # Inputs: the driver is a hold or the clock gate, and the pin reads 0 while band D is off
    say("")
    say("Band D inputs")
    say(f"{'pin':<16} {'net':<28} {'gate':<38} {'control':<16} {'off'}  buffers")
    inputs = 0
    for pin, direction in pins:
        if direction != "input":
            continue
        inputs += 1
        net = graph.net(arguments.band, pin)
        if net is None:
            failures.append(f"{arguments.band}/{pin} is open, so it floats while band D is off")
            continue
        driver, buffers = audit.source(net)
        off = audit.off_value(net)
        via = " ".join(buffers) if buffers else "-"
        if driver is None or driver[0] in ("const", "port", "multiple"):
            what = {None: "no driver", "const": "a constant", "port": "a port", "multiple": "several drivers"}
            kind = None if driver is None else driver[0]
            failures.append(f"{arguments.band}/{pin} (net {net}) is driven by {what[kind]}, not by a hold")
            say(f"{pin:<16} {net:<28} {'(' + what[kind] + ')':<38} {'-':<16} {off}  {via}")
            continue
        instance = driver[0]
        cell = top.instances[instance].cell
        if HOLD.match(instance) and cell.startswith("sg13g2_and2"):
            control = audit.control(instance, audit.split(instance)[1])
            wanted = "run"
        elif CLOCK_GATE.match(instance) and library[cell].clock_gate:
            control = audit.control(instance, "GATE")
            wanted = "clock_en"
        else:
            failures.append(f"{arguments.band}/{pin} (net {net}) is driven by {instance} ({cell}), "
                            f"which is neither a hold nor band D's clock gate")
            say(f"{pin:<16} {net:<28} {instance:<38} {'-':<16} {off}  {via}")
            continue
        name = control[0] if control else "?"
        say(f"{pin:<16} {net:<28} {instance:<38} {name:<16} {off}  {via}")
        if not control or control[0] != wanted:
            failures.append(f"{instance} is controlled by {control[1] if control else 'no sequencer register'}, "
                            f"not the sequencer's {wanted}")
        if off != "0":
            failures.append(f"{arguments.band}/{pin} (net {net}) does not read 0 while band D is off (reads {off})")

    # Totals
    say("")
    say(f"audit: {outputs} output and {inputs} input pins of {arguments.band} checked, {diodes} antenna diodes "
        f"on its outputs")
    if outputs == 0 or inputs == 0:
        failures.append(f"no crossing found on one side of {arguments.band}")
    for failure in failures:
        say(f"FAIL: {failure}")
    say("audit: FAIL" if failures else "audit: PASS")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
