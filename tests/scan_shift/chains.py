# Scan chain tracing

import re

import netlist


class Tracer:
    def __init__(self, modules, library, gates=(), port_gates=()):
        self.modules = modules
        self.library = library
        self.gates = [re.compile(pattern) for pattern in gates]
        self.port_gates = [(re.compile(pattern), port) for pattern, port in port_gates]
        self.graphs = {}
        self.segments = {}
        self.passed = {}

    def graph(self, name):
        if name not in self.graphs:
            graph = netlist.Graph(self.modules[name], self.library)
            if graph.unknown_pins:
                pins = " ".join(sorted(set(graph.unknown_pins))[:10])
                raise netlist.NetlistError(f"{name}: pins without a direction: {pins}")
            self.graphs[name] = graph
        return self.graphs[name]

    def is_scan_flop(self, cell):
        found = self.library.get(cell)
        return bool(found and found.sequential and "SCD" in found.directions and "SCE" in found.directions)

    def buffer_input(self, cell):
        found = self.library.get(cell)
        if not found or found.sequential or len(found.functions) != 1:
            return None
        inputs = [pin for pin, direction in found.directions.items() if direction == "input"]
        function = list(found.functions.values())[0].replace(" ", "")
        if len(inputs) != 1:
            return None
        if function == inputs[0]:
            return inputs[0], 0
        if function in (f"!{inputs[0]}", f"!({inputs[0]})"):
            return inputs[0], 1
        return None

    # The input of a hold or clamp that is not its enable; placement may have swapped A and B
    def data_pin(self, name, instance_name, enable_port=None):
        graph = self.graph(name)
        enables = []
        for pin in ("A", "B"):
            net = graph.net(instance_name, pin)
            # Follow the buffers back to the enable's source. The routed top has long repeater chains on scan_en
            # (tree, wire and ECO buffers).
            for _ in range(1000):
                driver = graph.driver(net) if net else None
                if not driver or driver[0] in ("const", "port", "multiple"):
                    break
                buffer = self.buffer_input(self.modules[name].instances[driver[0]].cell)
                if not buffer or buffer[1]:
                    break
                net = graph.net(driver[0], buffer[0])
            if enable_port is None and driver and driver[0].startswith("u_bandd_sequencer."):
                enables.append(pin)
            if enable_port is not None and driver and driver[0] == "port" and driver[1] == enable_port:
                enables.append(pin)
        if len(enables) != 1:
            return None
        return "B" if enables == ["A"] else "A"

    # Scan flops of a module and its submodules, by hierarchical name
    def scan_flops(self, name, prefix=""):
        found = []
        for instance in self.modules[name].instances.values():
            if self.is_scan_flop(instance.cell):
                found.append(prefix + instance.name)
            elif instance.cell in self.modules:
                found += self.scan_flops(instance.cell, prefix + instance.name + "/")
        return found

    # Walk from an output port bit back to an input port bit: the flops passed, scan_in first, and the inversions
    def segment(self, name, port_bit):
        key = (name, port_bit)
        if key in self.segments:
            return self.segments[key]
        graph = self.graph(name)
        net = graph.find(port_bit)
        reached = port_bit
        flops = []
        inversions = 0
        seen = set()
        result = None
        while result is None:
            if net in seen:
                result = (None, f"loop at net {net}")
                break
            seen.add(net)
            driver = graph.driver(net)
            if driver is None:
                result = (None, f"{reached} (net {net}) has no driver")
            elif driver[0] == "const":
                result = (None, f"{reached} is tied to {driver[1]}")
            elif driver[0] == "multiple":
                result = (None, f"{reached} (net {net}) has several drivers")
            elif driver[0] == "port":
                result = (driver[1], None)
            else:
                instance_name, pin = driver
                instance = self.modules[name].instances[instance_name]
                buffer = self.buffer_input(instance.cell)
                if self.is_scan_flop(instance.cell) and pin == "Q":
                    flops.append(instance_name)
                    net = graph.net(instance_name, "SCD")
                    reached = f"{instance_name}/SCD"
                elif pin == "X" and instance.cell.startswith("sg13g2_and2") and \
                        any(gate.match(instance_name) for gate in self.gates):
                    data = self.data_pin(name, instance_name)
                    if data is None:
                        result = (None, f"{instance_name} has no input from band D's sequencer")
                        break
                    self.passed[instance_name] = name
                    net = graph.net(instance_name, data)
                    reached = f"{instance_name}/{data}"
                elif pin == "X" and instance.cell.startswith("sg13g2_and2") and \
                        any(gate.match(instance_name) for gate, _ in self.port_gates):
                    port = next(port for gate, port in self.port_gates if gate.match(instance_name))
                    data = self.data_pin(name, instance_name, port)
                    if data is None:
                        result = (None, f"{instance_name} has no input from port {port}")
                        break
                    self.passed[instance_name] = name
                    net = graph.net(instance_name, data)
                    reached = f"{instance_name}/{data}"
                elif buffer:
                    inversions += buffer[1]
                    net = graph.net(instance_name, buffer[0])
                    reached = f"{instance_name}/{buffer[0]}"
                elif instance.cell in self.modules:
                    start, inner, inner_inversions, problem = self.segment(instance.cell, pin)
                    if problem:
                        result = (None, f"inside {instance_name}: {problem}")
                        break
                    flops += [f"{instance_name}/{flop}" for flop in reversed(inner)]
                    inversions += inner_inversions
                    net = graph.net(instance_name, start)
                    reached = f"{instance_name}/{start}"
                else:
                    result = (None, f"chain passes {instance_name}/{pin} ({instance.cell})")
                if net is None and result is None:
                    result = (None, f"open pin before {instance_name}")
        start, problem = result
        answer = (start, list(reversed(flops)), inversions % 2, problem)
        self.segments[key] = answer
        return answer

    # Scan flops that reach an asynchronous reset through logic: the shift would clear registers. A reset that
    # reads 1 with test_mode and scan_en at 1 is bypassed and passes.
    def reset_sources(self, name):
        graph = self.graph(name)
        module = self.modules[name]
        memo = {}
        values = {}

        def shift_value(net, depth):
            if net in values:
                return values[net]
            values[net] = "x"
            value = "x"
            driver = graph.driver(net)
            if driver and driver[0] == "const":
                value = driver[1] if driver[1] in "01" else "x"
            elif driver and driver[0] == "port":
                value = "1" if driver[1] in ("test_mode", "scan_en") else "x"
            elif driver and driver[0] != "multiple" and depth < 40:
                instance = module.instances[driver[0]]
                cell = self.library.get(instance.cell)
                if cell and not cell.sequential and driver[1] in cell.functions:
                    inputs = {pin: shift_value(graph.net(driver[0], pin), depth + 1) if graph.net(driver[0], pin)
                              else "x" for pin, direction in cell.directions.items() if direction == "input"}
                    value = netlist.evaluate(cell.functions[driver[1]], inputs)
            values[net] = value
            return value

        def sources(net, depth):
            if net in memo:
                return memo[net]
            memo[net] = set()
            found = set()
            driver = graph.driver(net)
            if driver and driver[0] not in ("const", "port", "multiple") and depth < 40:
                instance = module.instances[driver[0]]
                cell = self.library.get(instance.cell)
                if self.is_scan_flop(instance.cell):
                    found.add(driver[0])
                elif cell and not cell.sequential and instance.cell not in self.modules:
                    for pin, direction in cell.directions.items():
                        inner = graph.net(driver[0], pin) if direction == "input" else None
                        if inner:
                            found |= sources(inner, depth + 1)
            memo[net] = found
            return found

        resets = {}
        for instance in module.instances.values():
            pin = "RESET_B" if "RESET_B" in instance.pins else "rst_n" if instance.cell in self.modules else None
            net = graph.net(instance.name, pin) if pin else None
            if net and shift_value(net, 0) != "1":
                for flop in sources(net, 0):
                    resets.setdefault(flop, []).append(f"{instance.name}/{pin}")
        return resets
