#!/usr/bin/env python3
"""Scan flush of a gate-level netlist"""

import argparse
import fnmatch
import os
import random
import re
import subprocess
import sys
import threading
import time

CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FALLING_FLOP = re.compile(r"^SDFL")
LATCH = re.compile(r"^(DLL|DHL)x")
OPEN_LOW_LATCH = re.compile(r"^DLLx")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")

# Own models of the sequential cells, by cell name
OWN_MODELS = [
    (re.compile(r"^SDFHx\d_"), "scan_flush_sdfh"),
    (re.compile(r"^SDFLx\d_"), "scan_flush_sdfl"),
    (re.compile(r"^DFFHQNx\d_"), "scan_flush_dffhqn"),
    (re.compile(r"^DFFLQNx\d_"), "scan_flush_dfflqn"),
    (re.compile(r"^DLLx\d_"), "scan_flush_dll"),
    (re.compile(r"^DHLx\d_"), "scan_flush_dhl"),
    (re.compile(r"^ICGx\w+_"), "scan_flush_icg"),
]
OWN_MODEL_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sequential_cells.v")

PERIOD = 10


class FlushError(Exception):
    pass


def say(text):
    print(text, flush=True)


# Netlist reading

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<esc>\\\S+)"
    r"|(?P<num>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<id>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{},;.:=#])",
    re.S,
)


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise FlushError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "esc":
            found.append(("name", match.group()[1:]))
        elif kind == "id":
            found.append(("name", match.group()))
        elif kind == "num":
            found.append(("num", match.group()))
        elif kind == "punct":
            found.append(("punct", match.group()))
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise FlushError(f"{self.path}: unexpected end of file")
        item = self.items[self.index]
        if expected is not None and item[1] != expected:
            raise FlushError(f"{self.path}: expected '{expected}', found '{item[1]}' (token {self.index})")
        self.index += 1
        return item

    def number(self):
        kind, value = self.take()
        if kind != "num" or "'" in value:
            raise FlushError(f"{self.path}: expected a number, found '{value}'")
        return int(value)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value != "module":
                raise FlushError(f"{self.path}: expected 'module', found '{value}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.take()[1])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise FlushError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take()[1]
            if kind != "wire":
                module.directions[name] = kind
            if bits is not None:
                module.ranges[name] = bits
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def reference(self, module):
        kind, value = self.take()
        if kind == "num":
            if "'" not in value:
                raise FlushError(f"{self.path}: bare number {value} in a connection")
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in module.ranges:
            high, low = module.ranges[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    def expression(self, module):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        return self.reference(module)

    def instance(self, module):
        master = self.take()[1]
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise FlushError(f"netlist {path} does not exist")
        with open(path) as handle:
            text = handle.read()
        found = Parser(tokens(text, path), path).modules()
        if not found:
            raise FlushError(f"{path} holds no module")
        for name in found:
            if name in modules:
                raise FlushError(f"module {name} is defined twice")
        modules.update(found)
        say(f"read {path}: {', '.join(sorted(found))}")
    return modules


# Cell models

MODULE = re.compile(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", re.S | re.M)


def read_models(directory):
    if not os.path.isdir(directory):
        raise FlushError(f"cell model folder {directory} does not exist")
    models = {}
    for file in sorted(os.listdir(directory)):
        if not file.endswith(".v"):
            continue
        with open(os.path.join(directory, file)) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            models.setdefault(match.group(1), match.group())
    if not models:
        raise FlushError(f"no cell model in {directory}")
    return models


def pin_directions(text):
    directions = {}
    for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M):
        for name in names.split(","):
            directions[name.strip()] = kind
    return directions


class Library:
    """Models of the kit's cells in every threshold voltage that the netlists use"""

    def __init__(self, models):
        self.models = models
        self.directions = {}

    def model_of(self, master):
        match = CELL_NAME.match(master)
        if not match:
            return None
        return self.models.get(f"{match.group(1)}_ASAP7_75t_R")

    def pins(self, master):
        if master not in self.directions:
            found = self.model_of(master)
            self.directions[master] = pin_directions(found) if found else None
        return self.directions[master]

    def write(self, masters, path):
        lines = ["// Generated by tests/scan/flush.py from the kit's cell models", ""]
        for master in sorted(masters):
            text = self.model_of(master)
            base = CELL_NAME.match(master).group(1) + "_ASAP7_75t_R"
            if not SEQUENTIAL.match(master):
                lines += [re.sub(rf"\b{base}\b", master, text, count=1), ""]
                continue

            # Wrap a sequential cell around its own model
            own = [model for pattern, model in OWN_MODELS if pattern.match(master)]
            if not own:
                raise FlushError(f"no model of the sequential cell {master}")
            header = re.search(r"module\s+\w+\s*\(([^)]*)\)", text).group(1)
            ports = [port.strip() for port in header.split(",")]
            directions = pin_directions(text)
            lines.append(f"module {master} ({', '.join(ports)});")
            for direction in ("input", "output"):
                lines.append(f"  {direction} {', '.join(p for p in ports if directions.get(p) == direction)};")
            lines.append(f"  {own[0]} model ({', '.join(f'.{port}({port})' for port in ports)});")
            lines += ["endmodule", ""]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))


# Connectivity

class Net:
    def __init__(self):
        self.loads = []
        self.drivers = []
        self.inputs = []
        self.outputs = []


class Design:
    """One module's nets, with every pin sorted into loads and drivers"""

    def __init__(self, module, modules, library, stubs):
        self.module = module
        self.modules = modules
        self.library = library
        parent = {}

        def find(name):
            parent.setdefault(name, name)
            while parent[name] != name:
                parent[name] = parent[parent[name]]
                name = parent[name]
            return name

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find

        self.nets = {}
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise FlushError(f"port {port} of {module.name} has no direction")
            for bit in self.bits(module, port):
                net = self.net(bit)
                (net.inputs if direction == "input" else net.outputs).append(bit)

        self.instances = {}
        for master, name, pins in module.instances:
            directions = self.directions_of(master, stubs)
            self.instances[name] = (master, {})
            for pin, bits in pins.items():
                names = self.pin_bits(master, pin, len(bits))
                for pin_bit, bit in zip(names, bits):
                    self.instances[name][1][pin_bit] = self.find(bit)
                    direction = directions.get(pin)
                    if direction is None and not stubs(master):
                        raise FlushError(f"cell {master} ({name}) has no pin {pin}")
                    if direction == "output":
                        self.net(bit).drivers.append((name, pin_bit))
                    elif direction == "input":
                        self.net(bit).loads.append((name, pin_bit))

    @staticmethod
    def bits(module, port):
        if port in module.ranges:
            high, low = module.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        return [port]

    def pin_bits(self, master, pin, count):
        if master in self.modules:
            names = self.bits(self.modules[master], pin)
            if len(names) != count:
                raise FlushError(f"{count} bits connected to {master} pin {pin} of {len(names)}")
            return names
        if count == 1:
            return [pin]
        return [f"{pin}[{bit}]" for bit in reversed(range(count))]

    def directions_of(self, master, stubs):
        if master in self.modules:
            return self.modules[master].directions
        if stubs(master):
            return {}
        found = self.library.pins(master)
        if found is None:
            raise FlushError(f"no model for cell {master}")
        return found

    def net(self, bit):
        name = self.find(bit)
        if name not in self.nets:
            self.nets[name] = Net()
        return self.nets[name]

    def pin_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        if net is None:
            raise FlushError(f"pin {instance}/{pin} is not connected")
        return net

    def master(self, instance):
        return self.instances[instance][0]

    def clock_source(self, instance, pin):
        """Input port that clocks a pin, traced through buffers, inverters and clock gates"""
        net = self.pin_net(instance, pin)
        inverted = False
        for _ in range(1000):
            found = self.nets.get(net)
            if found is None:
                raise FlushError(f"clock net {net} of {instance}/{pin} is not connected")
            if found.inputs:
                return found.inputs[0], inverted
            if len(found.drivers) != 1:
                raise FlushError(f"clock of {instance}/{pin} has {len(found.drivers)} drivers on {net}")
            driver = found.drivers[0][0]
            master = self.master(driver)
            if BUFFER.match(master):
                net = self.pin_net(driver, "A")
            elif INVERTER.match(master):
                net = self.pin_net(driver, "A")
                inverted = not inverted
            elif CLOCK_GATE.match(master):
                net = self.pin_net(driver, "CLK")
            else:
                raise FlushError(f"clock of {instance}/{pin} passes through {driver} ({master})")
        raise FlushError(f"clock of {instance}/{pin} does not reach a port")

    def scan_loads(self, net, inverted=False, seen=None):
        """Scan pins and scan outputs that a net reaches through buffers and inverters"""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = self.nets.get(net)
        if found is None:
            return []
        loads = []
        for instance, pin in found.loads:
            master = self.master(instance)
            if BUFFER.match(master) or INVERTER.match(master):
                onward = self.instances[instance][1].get("Y")
                if onward is not None:
                    loads += self.scan_loads(onward, inverted ^ bool(INVERTER.match(master)), seen)
            elif SCAN_FLOP.match(master) and pin == "SI":
                loads.append(("flop", instance, pin, inverted))
            elif LATCH.match(master) and pin == "D":
                loads.append(("latch", instance, pin, inverted))
            elif master in self.modules and pin.startswith("scan_in"):
                loads.append(("block", instance, pin, inverted))
        for port in found.outputs:
            if port.startswith("scan_out"):
                loads.append(("port", None, port, inverted))
        return loads


# Chains

class Element:
    """A flop or latch in a chain, with its clock as (port, falling)"""

    def __init__(self, name, kind, master, clock):
        self.name = name
        self.kind = kind
        self.master = master
        self.clock = clock


def domain_name(clock):
    port, falling = clock
    return f"{port} falling" if falling else port


class Tracer:
    def __init__(self, designs):
        self.designs = designs
        self.block_chains = {}

    def trace(self, design, start, label):
        """Elements and inversions from an input port bit to the scan output it reaches"""
        elements = []
        inversions = 0
        net = design.find(start)
        visited = set()
        while True:
            loads = design.scan_loads(net)
            if len(loads) != 1:
                where = elements[-1].name if elements else start
                raise FlushError(
                    f"{label} forks or breaks after {len(elements)} elements, at {where} "
                    f"({len(loads)} scan loads: {', '.join(str(load[1] or load[2]) for load in loads[:4])})")
            kind, instance, pin, inverted = loads[0]
            inversions += inverted
            if kind == "port":
                return elements, inversions, pin
            if (instance, pin) in visited:
                raise FlushError(f"{label} loops back to {instance}/{pin}")
            visited.add((instance, pin))
            master = design.master(instance)
            if kind == "flop":
                falling = bool(FALLING_FLOP.match(master))
                port, inverted_clock = design.clock_source(instance, "CLK")
                elements.append(Element(instance, "flop", master, (port, falling ^ inverted_clock)))
                inversions += 1
                net = design.pin_net(instance, "QN")
            elif kind == "latch":
                port, inverted_clock = design.clock_source(instance, "CLK")
                # A latch open while its clock is low closes on the rising
                # edge, so it goes with flops that launch on that edge.
                open_low = bool(OPEN_LOW_LATCH.match(master)) ^ inverted_clock
                elements.append(Element(instance, "latch", master, (port, not open_low)))
                net = design.pin_net(instance, "Q")
            else:
                inner, inner_inversions, end = self.block_chain(master, pin)
                for element in inner:
                    port, falling = element.clock
                    outer_port, inverted_clock = design.clock_source(instance, port)
                    elements.append(Element(f"{instance}/{element.name}", element.kind, element.master,
                                            (outer_port, falling ^ inverted_clock)))
                inversions += inner_inversions
                net = design.pin_net(instance, end)
                self.used_block_chains.append((instance, pin))

    def block_chain(self, master, pin):
        key = (master, pin)
        if key not in self.block_chains:
            self.block_chains[key] = self.trace(self.designs[master], pin, f"{master} chain {pin}")
        return self.block_chains[key]

    def chains(self, design):
        self.used_block_chains = []
        chains = []
        inputs = [port for net in design.nets.values() for port in net.inputs if port.startswith("scan_in")]
        inputs.sort(key=lambda port: int(re.sub(r"\D", "", port) or 0))
        if not inputs:
            raise FlushError(f"{design.module.name} has no scan_in port")
        for port in inputs:
            elements, inversions, end = self.trace(design, port, f"chain {port}")
            chains.append((port, end, elements, inversions))
            flops = sum(1 for element in elements if element.kind == "flop")
            latches = [element.name for element in elements if element.kind == "latch"]
            say(f"traced {port} -> {end}: {flops} flops, {len(latches)} lockup latches, "
                f"{'inverting' if inversions % 2 else 'non-inverting'}")
        return chains


def check_coverage(design, designs, chains, tracer):
    """Every scan flop in exactly one chain, and every block chain used once"""
    problems = []
    seen = {}
    for port, end, elements, inversions in chains:
        for element in elements:
            if element.name in seen:
                problems.append(f"{element.name} is in {seen[element.name]} and {port}")
            seen[element.name] = port
    expected = set()

    def collect(module_design, prefix):
        for name, (master, pins) in module_design.instances.items():
            if SCAN_FLOP.match(master):
                expected.add(prefix + name)
            elif master in designs:
                collect(designs[master], f"{prefix}{name}/")

    collect(design, "")
    missing = sorted(name for name in expected if name not in seen)
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, first {missing[0]}")
    used = tracer.used_block_chains
    if len(used) != len(set(used)):
        problems.append("a block chain is used twice")
    for name, (master, pins) in design.instances.items():
        if master in designs:
            for pin in pins:
                if pin.startswith("scan_in") and (name, pin) not in used:
                    problems.append(f"block chain {name}/{pin} is in no chain")
    return problems, len(expected)


def check_domains(port, elements):
    """Each change of clock domain must pass a lockup latch of the launching clock"""
    problems = []
    launch = None
    latch = None
    for element in elements:
        if element.kind == "latch":
            if launch is None:
                problems.append(f"{port}: lockup {element.name} has no launching flop")
            elif element.clock != launch.clock:
                problems.append(f"{port}: lockup {element.name} is clocked by {domain_name(element.clock)} "
                                f"and open in the wrong phase for {launch.name} ({domain_name(launch.clock)})")
            latch = element
            continue
        if launch is not None and element.clock != launch.clock and latch is None:
            problems.append(f"{port}: {launch.name} ({domain_name(launch.clock)}) feeds {element.name} "
                            f"({domain_name(element.clock)}) without a lockup latch")
        launch = element
        latch = None
    return problems


# Simulation

def testbench(design, chains, clocks, cycles, path, pattern_path):
    module = design.module
    count = len(chains)
    lengths = [sum(1 for element in elements if element.kind == "flop") for _, _, elements, _ in chains]
    inverting = [inversions % 2 for _, _, _, inversions in chains]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = len(Design.bits(module, port))
        if port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out)")
        elif port in clocks:
            connections.append(f".{port}(clock)")
        elif direction == "input":
            value = 1 if port in ("scan_en", "scan_mode") else 0
            connections.append(f".{port}({width}'d{value})")
        else:
            connections.append(f".{port}()")
    lines = [
        "// Generated by tests/scan/flush.py",
        "`timescale 1ns/10ps",
        "module scan_flush_tb;",
        f"  localparam CHAINS = {count};",
        f"  localparam CYCLES = {cycles};",
        "  reg clock = 1'b0;",
        "  reg [CHAINS-1:0] scan_in;",
        "  wire [CHAINS-1:0] scan_out;",
        "  reg [CHAINS-1:0] pattern [0:CYCLES-1];",
        "  integer length [0:CHAINS-1];",
        "  reg inverting [0:CHAINS-1];",
        "  integer checked [0:CHAINS-1];",
        "  integer wrong [0:CHAINS-1];",
        "  integer first_wrong [0:CHAINS-1];",
        "  integer cycle, chain;",
        "  reg expected;",
        "",
        f"  {module.name} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        f"  always #{PERIOD / 2} clock = ~clock;",
        "",
        "  initial begin",
        f"    $readmemb(\"{pattern_path}\", pattern);",
    ]
    for chain in range(count):
        lines.append(f"    length[{chain}] = {lengths[chain]}; inverting[{chain}] = {inverting[chain]};")
    lines += [
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      checked[chain] = 0; wrong[chain] = 0; first_wrong[chain] = -1;",
        "    end",
        "    scan_in = pattern[0];",
        "    for (cycle = 1; cycle < CYCLES; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        if (cycle >= length[chain]) begin",
        "          expected = pattern[cycle - length[chain]][chain] ^ inverting[chain];",
        "          checked[chain] = checked[chain] + 1;",
        "          if (scan_out[chain] !== expected) begin",
        "            wrong[chain] = wrong[chain] + 1;",
        "            if (first_wrong[chain] < 0) first_wrong[chain] = cycle;",
        "          end",
        "        end",
        "      end",
        "      scan_in = pattern[cycle];",
        "      if (cycle % 500 == 0) begin",
        "        $display(\"SHIFTED %0d of %0d\", cycle, CYCLES - 1);",
        "        $fflush;",
        "      end",
        "    end",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1)",
        "      $display(\"RESULT %0d checked %0d wrong %0d first %0d\", chain, checked[chain], wrong[chain],"
        " first_wrong[chain]);",
        "    $display(\"DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return lengths, inverting


def write_pattern(path, chains, cycles, seed):
    generator = random.Random(seed)
    with open(path, "w") as handle:
        handle.write("// Generated by tests/scan/flush.py: one word a shift cycle, bit k for chain k\n")
        for cycle in range(cycles):
            # Open with 0011 on every chain, then random bits
            if cycle < 8:
                word = ("1" if cycle % 4 >= 2 else "0") * chains
            else:
                word = "".join(generator.choice("01") for _ in range(chains))
            handle.write(word + "\n")


def write_stubs(modules_needed, path):
    lines = ["// Generated by tests/scan/flush.py: black boxes whose outputs drive nothing", ""]
    for master, pins in sorted(modules_needed.items()):
        lines.append(f"module {master} ({', '.join(sorted(pins))});")
        for pin, width in sorted(pins.items()):
            lines.append(f"  input [{width - 1}:0] {pin};" if width > 1 else f"  input {pin};")
        lines += ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log, timeout, progress=None):
    started = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        lines = []
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if progress and line.startswith(progress):
                say(f"  {line.strip().lower()} ({time.time() - started:.0f} s)")
        status = process.wait()
        timer.cancel()
    if time.time() - started >= timeout:
        raise FlushError(f"{command[0]} ran over {timeout} s (log {log})")
    if status != 0:
        tail = "\n".join(lines[-15:])
        raise FlushError(f"{command[0]} stopped with status {status} (log {log}):\n{tail}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("top", help="module to test, such as rtu or rtu_tile")
    parser.add_argument("netlists", nargs="+", help="Verilog netlists: the top's and those of its blocks")
    parser.add_argument("--out", help="work folder (default build/scan/TOP)")
    parser.add_argument("--models", help="folder of the kit's cell models")
    parser.add_argument("--black-box", action="append", default=None,
                        help="pattern of macros to stub (default fakeram*)")
    parser.add_argument("--extra-cycles", type=int, default=200,
                        help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pattern and of the flops' start values")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for compilation and for simulation")
    arguments = parser.parse_args()

    started = time.time()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    models = arguments.models or os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    out = arguments.out or os.path.join("build/scan", arguments.top)
    black_boxes = arguments.black_box or ["fakeram*"]
    os.makedirs(out, exist_ok=True)

    def stubs(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in black_boxes)

    # Read the netlists and the kit's models
    modules = read_netlists(arguments.netlists)
    if arguments.top not in modules:
        raise FlushError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
    library = Library(read_models(models))
    designs = {}
    for name, module in modules.items():
        designs[name] = Design(module, modules, library, stubs)
    design = designs[arguments.top]

    # Trace the chains
    say(f"tracing the chains of {arguments.top}")
    tracer = Tracer(designs)
    chains = tracer.chains(design)
    problems, flops = check_coverage(design, designs, chains, tracer)
    for port, end, elements, inversions in chains:
        problems += check_domains(port, elements)
        number = re.search(r"\d+", port)
        if number and end != f"scan_out[{number.group()}]":
            problems.append(f"{port} ends on {end}")
    say(f"{flops} scan flops in {len(chains)} chains")
    if problems:
        for problem in problems:
            say(f"FAIL: {problem}")
        raise FlushError(f"{len(problems)} faults in the chains' structure")
    clocks = sorted({element.clock[0] for _, _, elements, _ in chains for element in elements})
    say(f"clock ports toggled in phase: {', '.join(clocks)}")

    # Write the models, the stubs and the testbench
    masters = set()
    macros = {}
    for module in modules.values():
        for master, name, pins in module.instances:
            if master in modules:
                continue
            if stubs(master):
                for pin, bits in pins.items():
                    macros.setdefault(master, {})
                    macros[master][pin] = max(macros[master].get(pin, 1), len(bits))
            else:
                masters.add(master)
    library.write(masters, os.path.join(out, "cells.v"))
    write_stubs(macros, os.path.join(out, "stubs.v"))
    longest = max(sum(1 for element in elements if element.kind == "flop") for _, _, elements, _ in chains)
    cycles = longest + arguments.extra_cycles + 1
    pattern = os.path.abspath(os.path.join(out, "pattern.mem"))
    write_pattern(pattern, len(chains), cycles, arguments.seed)
    lengths, inverting = testbench(design, chains, clocks, cycles, os.path.join(out, "tb.v"), pattern)

    # Build and shift
    say(f"building with Verilator ({len(masters)} cell types, {len(macros)} black boxes)")
    build_started = time.time()
    objects = os.path.join(out, "obj")
    binary = os.path.join(objects, "flush")
    if os.path.exists(binary):
        os.remove(binary)
    sources = [os.path.join(out, "tb.v")] + [os.path.abspath(path) for path in arguments.netlists]
    sources += [os.path.join(out, "cells.v"), OWN_MODEL_FILE, os.path.join(out, "stubs.v")]
    run(["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/10ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--x-initial", "unique",
         "--top-module", "scan_flush_tb", "-Mdir", objects, "-o", "flush", "-MAKEFLAGS", "OPT_FAST=-O1"] + sources,
        os.path.join(out, "build.log"), arguments.timeout)
    say(f"built in {time.time() - build_started:.0f} s; shifting {cycles - 1} cycles")
    simulate_started = time.time()
    lines = run([binary, "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                os.path.join(out, "simulate.log"), arguments.timeout, progress="SHIFTED")
    say(f"simulated in {time.time() - simulate_started:.0f} s")

    # Judge every chain
    results = {}
    for line in lines:
        match = re.match(r"RESULT (\d+) checked (\d+) wrong (\d+) first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if "DONE" not in lines:
        raise FlushError("the simulation ended without its results")
    failed = 0
    for index, (port, end, elements, inversions) in enumerate(chains):
        if index not in results:
            say(f"FAIL: {port}: no result")
            failed += 1
            continue
        checked, wrong, first = results[index]
        polarity = "inverting" if inverting[index] else "non-inverting"
        if checked < arguments.extra_cycles or wrong:
            say(f"FAIL: {port} -> {end}: {lengths[index]} flops, {polarity}: "
                f"{wrong} of {checked} bits wrong, first at shift {first}")
            failed += 1
        else:
            say(f"ok   {port} -> {end}: {lengths[index]} flops, {polarity}: {checked} bits right")
    if failed:
        raise FlushError(f"{failed} of {len(chains)} chains fail the flush")
    say(f"SCAN FLUSH PASS: {arguments.top}, {len(chains)} chains, {flops} scan flops, "
        f"{time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except FlushError as error:
        say(f"FAIL: {error}")
        say("SCAN FLUSH FAIL")
        sys.exit(1)
    except Exception as error:
        say(f"FAIL: the flush crashed: {type(error).__name__}: {error}")
        say("SCAN FLUSH FAIL")
        sys.exit(1)
