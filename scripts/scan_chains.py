#!/usr/bin/env python3
"""Scan chains of a gate netlist, traced for the scan shift simulation"""

import argparse
import pathlib
import re
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\)|\S",
                   re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
CONSTANT = re.compile(r"(\d*)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)")
MODEL = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
MODEL_PORTS = re.compile(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);", re.M)
SCAN_GATE = re.compile(r"_and2_\d+$")
SCAN_MUX = re.compile(r"_mux2_\d+$")
MODEL_GATE = re.compile(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", re.M)
SYNCHRONIZER_FIRST = re.compile(r"stage1_q")


class TraceError(Exception):
    pass


class Cell:
    """A library cell: pin directions and what the trace needs of its function"""

    def __init__(self, name, directions, ranges, kind=None, input_pin=None, output_pin=None):
        self.name = name
        self.directions = directions
        self.ranges = ranges
        self.kind = kind
        self.input_pin = input_pin
        self.output_pin = output_pin


class Module:
    """A netlist module: ports, instances and the nets between them"""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.port_nets = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def read_cells(files):
    cells = {}
    for name in files:
        text = pathlib.Path(name).read_text(errors="replace")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        found = 0
        for match in MODEL.finditer(text):
            cell, body = match.group(1), match.group(3)
            directions = {}
            ranges = {}
            for port in MODEL_PORTS.finditer(body):
                for pin in port.group(3).split(","):
                    directions[pin.strip()] = port.group(1)
                    if port.group(2):
                        ranges[pin.strip()] = tuple(int(end) for end in re.findall(r"\d+", port.group(2)))
            inputs = [pin for pin, way in directions.items() if way == "input"]
            outputs = [pin for pin, way in directions.items() if way == "output"]
            kind = input_pin = output_pin = None
            gates = MODEL_GATE.findall(body)
            if {"SCD", "SCE", "Q", "CLK"} <= directions.keys():
                kind, input_pin, output_pin = "flop", "SCD", "Q"
            elif {"CLK", "GCLK"} <= directions.keys():
                kind, input_pin, output_pin = "clock_gate", "CLK", "GCLK"
            elif {"D", "CLK", "Q"} <= directions.keys():
                kind, input_pin, output_pin = "register", "D", "Q"
            elif SCAN_MUX.search(cell) and directions.keys() == {"A0", "A1", "S", "X"}:
                kind, input_pin, output_pin = "mux", "A1", "X"
            elif len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 \
                    and gates[0][1:] == (outputs[0], inputs[0]):
                kind = "buffer" if gates[0][0] == "buf" else "inverter"
                input_pin, output_pin = inputs[0], outputs[0]
            cells[cell] = Cell(cell, directions, ranges, kind, input_pin, output_pin)
            found += 1
        if not found:
            raise TraceError(f"no cell models in {name}")
        print(f"scan chains: read {found} models from {name}")
    return cells


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(("//", "/*", "(*")):
            continue
        yield token


class Parser:
    """Structural Verilog as the layout tool writes it"""

    def __init__(self, text, path):
        self.tokens = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise TraceError(f"{self.path}: unexpected end of text")
        if expected is not None and token != expected:
            raise TraceError(f"{self.path}: expected '{expected}' but found '{token}' "
                             f"near token {self.position}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise TraceError(f"{self.path}: expected a number but found '{token}'")
        return int(token)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if CONSTANT.fullmatch(token):
            self.take()
            width, base, digits = CONSTANT.fullmatch(token).groups()
            value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()])
            width = int(width) if width else 32
            return [f"<{(value >> index) & 1}>" for index in reversed(range(width))]
        name = self.take()
        if self.peek() == "[":
            self.take()
            first = self.number()
            if self.peek() == ":":
                self.take()
                last = self.number()
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                raise TraceError(f"{self.path}: expected 'module' but found '{token}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.port_order.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if token in ("input", "output", "inout"):
                        module.ports[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise TraceError(f"{self.path}: assignment of {len(right)} bits to {len(left)} "
                                     f"in {module.name}")
                for target, source in zip(left, right):
                    module.aliases[target] = source
            else:
                self.instance(module, token)

    def instance(self, module, cell):
        if self.peek() == "#":
            raise TraceError(f"{self.path}: parameters on an instance of {cell} in {module.name}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlists(files):
    modules = {}
    for name in files:
        started = time.time()
        text = pathlib.Path(name).read_text(errors="replace")
        found = Parser(text, name).modules()
        for module in found.values():
            if module.name in modules:
                raise TraceError(f"module {module.name} is defined twice")
            print(f"scan chains: module {module.name} with {len(module.instances)} instances from {name} "
                  f"({time.time() - started:.1f} s)")
        modules.update(found)
    return modules


class Design:
    """Modules of the netlists, with the kit's cells below them"""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.traced = {}
        self.clock_roots = {}
        for module in modules.values():
            self.connect(module)

    def directions(self, master):
        if master in self.modules:
            return self.modules[master].ports
        if master in self.cells:
            return self.cells[master].directions
        raise TraceError(f"no model and no module for cell {master}")

    def pin_bits(self, master, pin, width):
        if master in self.modules:
            bits = self.modules[master].bits(pin)
            if len(bits) != width:
                raise TraceError(f"pin {pin} of {master} has {len(bits)} bits, connected with {width}")
            return bits
        span = self.cells[master].ranges.get(pin)
        bits = [pin]
        if span:
            step = -1 if span[0] >= span[1] else 1
            bits = [f"{pin}[{index}]" for index in range(span[0], span[1] + step, step)]
        if len(bits) != width:
            raise TraceError(f"pin {pin} of cell {master} has {len(bits)} bits, connected with {width}")
        return bits

    def connect(self, module):
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                module.port_nets[module.net(bit)] = (direction, bit)
        for index, (master, name, pins) in enumerate(module.instances):
            directions = self.directions(master)
            for pin, nets in pins.items():
                if pin not in directions:
                    raise TraceError(f"{module.name}: {master} {name} has no pin {pin}")
                for bit, net in zip(self.pin_bits(master, pin, len(nets)), nets):
                    net = module.net(net)
                    if directions[pin] == "output":
                        module.drivers[net] = (index, bit)
                    else:
                        module.loads.setdefault(net, []).append((index, bit))

    def kind(self, master):
        if master in self.modules:
            return "partition"
        return self.cells[master].kind

    def pin_net(self, module, index, bit):
        master, name, pins = module.instances[index]
        for pin, nets in pins.items():
            bits = self.pin_bits(master, pin, len(nets))
            if bit in bits:
                return module.net(nets[bits.index(bit)])
        return None

    def chain_loads(self, module, net, inverted):
        """Scan inputs and output ports that a net reaches through buffers and inverters"""
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            port = module.port_nets.get(net)
            if port and port[0] == "output":
                found.append(("port", port[1], inverted))
            for index, bit in module.loads.get(net, []):
                master = module.instances[index][0]
                kind = self.kind(master)
                if kind == "flop" and bit == "SCD":
                    found.append(("flop", index, inverted))
                elif kind == "partition" and re.fullmatch(r"scan_in\[\d+\]", bit):
                    found.append(("partition", (index, int(bit[8:-1])), inverted))
                elif kind == "mux" and bit == "A1":
                    found.append(("mux", index, inverted))
                elif kind in ("buffer", "inverter"):
                    output = self.pin_net(module, index, self.cells[master].output_pin)
                    if output is not None:
                        pending.append((output, inverted ^ (kind == "inverter")))
                elif SCAN_GATE.search(master) and bit in ("A", "B"):
                    # The AND with scan_en ahead of a partition's scan input passes the chain in shift,
                    # on either input, since repair may swap them
                    output = self.pin_net(module, index, "X")
                    if output is not None:
                        pending.append((output, inverted))
        return found

    def enable_fault(self, module, net):
        """Why a mux's select is not scan_en or a copy of it, or None where it is"""
        # Repair builds the enable's tree of inverter pairs as well as buffers, so inverters are passed and
        # counted, and a select that arrives inverted fails
        inverters = []
        hops = 0
        while True:
            port = module.port_nets.get(net)
            if port and port[0] == "input":
                if port[1] != "scan_en":
                    return f"comes from the port {port[1]}"
                if len(inverters) % 2:
                    return f"is scan_en inverted, through {', '.join(inverters)}"
                return None
            if net not in module.drivers:
                return f"is undriven ({net})"
            index, bit = module.drivers[net]
            master, name = module.instances[index][:2]
            kind = self.kind(master)
            if kind == "inverter":
                inverters.append(name)
            elif kind != "buffer":
                return f"is driven by {master} {name}"
            net = self.pin_net(module, index, self.cells[master].input_pin)
            hops += 1
            if net is None or hops > 10000:
                return f"stops at {name}"

    def scan_mux(self, module, index):
        """A mux that a chain reaches on A1: the plain flop behind it, or why it is functional or broken"""
        # A mux whose select is not scan_en is functional logic on a flop's output, so only a chain that ends
        # there tells of it
        master, name, _ = module.instances[index]
        select = self.pin_net(module, index, "S")
        fault = "is open" if select is None else self.enable_fault(module, select)
        if fault:
            return "functional", f"{name}, whose S {fault}"
        output = self.pin_net(module, index, "X")
        loads = module.loads.get(output, []) if output is not None else []
        port = module.port_nets.get(output)
        registers = [load for load in loads if self.kind(module.instances[load[0]][0]) == "register"
                     and load[1] == "D"]
        if port or len(loads) != 1 or len(registers) != 1:
            described = [f"{module.instances[load][1]}/{bit}" for load, bit in loads]
            if port:
                described.append(f"the port {port[1]}")
            return "broken", (f"the scan mux {name}, whose X drives {', '.join(described) or 'nothing'}, "
                              "not the D of one plain flop alone")
        return "element", registers[0][0]

    def clock_root(self, module, net):
        """Where a clock pin's net comes from, through buffers, inverters and clock gates"""
        key = (module.name, net)
        if key in self.clock_roots:
            return self.clock_roots[key]
        inverted = False
        hops = 0
        while True:
            port = module.port_nets.get(net)
            if port and port[0] == "input":
                root = ("port", port[1], inverted)
                break
            if net not in module.drivers:
                root = ("undriven", net, inverted)
                break
            index, bit = module.drivers[net]
            master, name = module.instances[index][:2]
            kind = self.kind(master)
            if kind not in ("buffer", "inverter", "clock_gate"):
                root = ("cell", f"{master} {name}", inverted)
                break
            inverted ^= kind == "inverter"
            net = self.pin_net(module, index, self.cells[master].input_pin)
            hops += 1
            if net is None or hops > 10000:
                root = ("undriven", name, inverted)
                break
        self.clock_roots[key] = root
        return root

    def chains(self, name):
        """Every chain of a module, from scan_in[i] to scan_out[i], with its length and clocks"""
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
            raise TraceError(f"{name} has no scan_in and scan_out buses")
        flops = {index for index, (master, _, _) in enumerate(module.instances) if self.kind(master) == "flop"}
        partitions = {index: self.chains(master) for index, (master, _, _) in enumerate(module.instances)
                      if self.kind(master) == "partition"}
        used = {}
        errors = []
        chains = {}
        for port in module.bits("scan_in"):
            chain = int(port[8:-1])
            try:
                chains[chain] = self.trace(module, chain, partitions, used)
            except TraceError as error:
                errors.append(str(error))
        if sorted(chains) != sorted(int(port[9:-1]) for port in module.bits("scan_out")) and not errors:
            errors.append(f"{name}: scan_in and scan_out buses differ")

        # Check that every scan flop and every partition chain lies on exactly one chain
        # A chain that failed to trace leaves the rest of its flops out, so the count is only told without one.
        missing = [module.instances[index][1] for index in sorted(flops) if index not in used]
        unused = [f"{module.instances[index][1]} chain {chain}" for index, inner in partitions.items()
                  for chain in inner if (index, chain) not in used]
        if missing and not errors:
            errors.append(f"{name}: {len(missing)} of {len(flops)} scan flops are in no chain, "
                          f"such as {', '.join(missing[:3])}")
        if unused and not errors:
            errors.append(f"{name}: partition chains in no chain: {', '.join(unused)}")
        if errors:
            raise TraceError("\n".join(errors))
        self.traced[name] = chains
        return chains

    def trace(self, module, chain, partitions, used):
        net = module.net(f"scan_in[{chain}]")
        inverted = False
        length = 0
        segments = []
        clocks = set()
        members = []
        own = 0
        muxes = 0
        while True:
            loads = self.chain_loads(module, net, inverted)
            onward = [load for load in loads if load[0] not in ("port", "mux")]
            passed = []
            for kind, index, mux_inverted in [load for load in loads if load[0] == "mux"]:
                verdict, value = self.scan_mux(module, index)
                if verdict == "broken":
                    raise TraceError(f"{module.name}: chain {chain} reaches {value}, after {length} flops")
                if verdict == "functional":
                    passed.append(value)
                else:
                    onward.append(("element", (index, value), mux_inverted))
            if len(onward) > 1:
                names = ", ".join(self.load_name(module, load) for load in onward)
                raise TraceError(f"{module.name}: chain {chain} forks after {length} flops, to {names}")
            if not onward:
                break
            kind, where, inverted = onward[0]
            if kind == "element":
                mux, where = where
                muxes += 1
            if where in used:
                raise TraceError(f"{module.name}: chain {chain} reaches {self.load_name(module, onward[0])}, "
                                 f"which chain {used[where]} holds already")
            used[where] = chain
            if kind in ("flop", "element"):
                master, name, _ = module.instances[where]
                root = self.clock_root(module, self.pin_net(module, where, "CLK"))
                clocks.add(root)
                members.append(name if kind == "flop" else f"{name} (scan mux {module.instances[mux][1]})")
                length += 1
                own += 1
                net = self.pin_net(module, where, "Q")
                if net is None:
                    raise TraceError(f"{module.name}: chain {chain} stops at {name}, whose Q is open")
            else:
                index, inner = where
                name = module.instances[index][1]
                part = partitions[index][inner]
                segments.append((own, name, inner))
                own = 0
                length += part["length"]
                muxes += part["muxes"]
                inverted ^= part["inverted"]
                members += [f"{name}/{member}" for member in part["members"]]
                for kind_root, root, root_inverted in part["clocks"]:
                    if kind_root != "port":
                        clocks.add((kind_root, f"{name}/{root}", root_inverted))
                        continue
                    outer = self.pin_net(module, index, root)
                    if outer is None:
                        clocks.add(("undriven", f"{name}/{root}", root_inverted))
                        continue
                    outer_kind, outer_root, outer_inverted = self.clock_root(module, outer)
                    clocks.add((outer_kind, outer_root, outer_inverted ^ root_inverted))
                net = self.pin_net(module, index, f"scan_out[{inner}]")
                if net is None:
                    raise TraceError(f"{module.name}: chain {chain} stops at {name} scan_out[{inner}], "
                                     "which is open")
        ends = [load for load in loads if load[0] == "port"]
        target = [load for load in ends if load[1] == f"scan_out[{chain}]"]
        if not target:
            away = ", ".join(load[1] for load in ends) or "no port"
            beside = "".join(f"; it reaches {reason}" for reason in passed)
            raise TraceError(f"{module.name}: chain {chain} ends after {length} flops at {away}, "
                             f"not at scan_out[{chain}]{beside}")
        if length == 0:
            raise TraceError(f"{module.name}: chain {chain} holds no flop")
        segments.append((own, None, None))
        return {"length": length, "inverted": target[0][2], "segments": segments, "clocks": sorted(clocks),
                "members": members, "muxes": muxes}

    def load_name(self, module, load):
        kind, where, _ = load
        if kind == "flop":
            return module.instances[where][1]
        if kind == "element":
            return f"{module.instances[where[1]][1]} through {module.instances[where[0]][1]}"
        if kind == "partition":
            return f"{module.instances[where[0]][1]} scan_in[{where[1]}]"
        return where


def describe(chain, info):
    parts = []
    for own, partition, inner in info["segments"]:
        if own:
            parts.append(f"{own} own")
        if partition:
            parts.append(f"{partition} chain {inner}")
    if info["muxes"]:
        parts.append(f"{info['muxes']} behind a scan mux")
    clocks = " ".join(f"{'~' if inverted else ''}{root}" for _, root, inverted in info["clocks"])
    return f"chain {chain:3d} length {info['length']:5d}  ({', '.join(parts)})  clock {clocks}"


def write_package(path, top, chains, source):
    order = sorted(chains)
    lengths = ", ".join(str(chains[chain]["length"]) for chain in order)
    inverted = ", ".join(str(int(chains[chain]["inverted"])) for chain in order)
    path.write_text(
        f"// Scan chains of {top}\n"
        f"// Generated by scripts/scan_chains.py from {source}. Do not edit.\n\n"
        "package scan_chains_pkg;\n"
        f"  localparam string DESIGN = \"{top}\";\n"
        f"  localparam int CHAINS = {len(order)};\n"
        f"  localparam int LONGEST = {max(chains[chain]['length'] for chain in order)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
        "endpackage\n")


def write_members(path, top, chains, source):
    lines = [f"# Scan chains of {top}, each flop in shift order from scan_in to scan_out",
             f"# Generated by scripts/scan_chains.py from {source}. Do not edit."]
    for chain, info in sorted(chains.items()):
        lines.append(f"chain {chain} length {info['length']} inverted {int(info['inverted'])}")
        lines += [f"  {position} {member}" for position, member in enumerate(info["members"])]
    path.write_text("\n".join(lines) + "\n")


def write_harness(path, top, module, clocks, resets, source):
    lines = [f"// Scan harness of {top}",
             f"// Generated by scripts/scan_chains.py from {source}. Do not edit.",
             "",
             "module scan_harness (",
             "    input  logic shift_clk,",
             "    input  logic reset_n,",
             "    input  logic scan_en,",
             "    input  logic test_mode,",
             f"    input  logic [{len(module.bits('scan_in')) - 1}:0] scan_in,",
             f"    output logic [{len(module.bits('scan_out')) - 1}:0] scan_out",
             ");",
             "",
             "  // Functional inputs stay unknown, so that a chain that depends on one shows it",
             f"  {top} dut ("]
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        if port in clocks:
            connections.append(f"      .{port}(shift_clk)")
        elif port in resets:
            connections.append(f"      .{port}(reset_n)")
        elif port in ("scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f"      .{port}({port})")
        elif direction == "input":
            connections.append(f"      .{port}({len(module.bits(port))}'bx)")
        else:
            connections.append(f"      .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the top's netlist and those of its partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", required=True, help="Verilog models of the kit's cells")
    parser.add_argument("--clock", action="append", required=True, help="clock port, driven by the shift clock")
    parser.add_argument("--reset", action="append", default=[], help="active-low reset port")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the package and harness")
    args = parser.parse_args()

    # Read the models and netlists, and trace each partition ahead of the top
    started = time.time()
    try:
        cells = read_cells(args.cells)
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise TraceError(f"no module {args.top} in the netlists")
        design = Design(modules, cells)
        for name in modules:
            if name != args.top and design.kind(name) == "partition" and not any(
                    master == name for master, _, _ in modules[args.top].instances):
                print(f"scan chains: module {name} is not instantiated in {args.top}")
        top = modules[args.top]
        for port in args.clock + args.reset + ["scan_en", "test_mode"]:
            if top.ports.get(port) != "input":
                raise TraceError(f"{args.top} has no input {port}")
        for name in modules:
            if name != args.top:
                for chain, info in sorted(design.chains(name).items()):
                    print(f"scan chains: {name} {describe(chain, info)}")
        chains = design.chains(args.top)
    except (OSError, TraceError) as error:
        for line in str(error).splitlines():
            print(f"scan chains: FAIL {line}")
        sys.exit(1)

    # Report every chain and the weaknesses that shift alone does not show
    warnings = 0
    for chain, info in sorted(chains.items()):
        print(f"scan chains: {args.top} {describe(chain, info)}")
        print(f"scan chains:     from {info['members'][0]} to {info['members'][-1]}")
        ports = {root for kind, root, inverted in info["clocks"] if kind == "port" and not inverted}
        if len(info["clocks"]) != 1 or len(ports) != 1:
            print(f"scan chains: WARNING chain {chain} is not on one rising clock edge, "
                  "so it needs a latch where it changes")
            warnings += 1
        if SYNCHRONIZER_FIRST.search(info["members"][-1]):
            print(f"scan chains: WARNING chain {chain} ends on a synchronizer's first stage "
                  f"({info['members'][-1]})")
            warnings += 1
        if info["inverted"]:
            print(f"scan chains: NOTE chain {chain} inverts between scan_in and scan_out")

    # Write the chain package, the harness and the flop order
    args.out.mkdir(parents=True, exist_ok=True)
    source = " ".join(args.netlists)
    write_package(args.out / "scan_chains_pkg.sv", args.top, chains, source)
    write_harness(args.out / "scan_harness.sv", args.top, top, set(args.clock), set(args.reset), source)
    write_members(args.out / "scan_chains.txt", args.top, chains, source)
    lengths = [info["length"] for info in chains.values()]
    muxed = {chain: info["muxes"] for chain, info in sorted(chains.items()) if info["muxes"]}
    print(f"scan chains: plain flops behind a scan mux: {sum(muxed.values())}"
          + "".join(f", {count} in chain {chain}" for chain, count in muxed.items()))
    print(f"scan chains: {len(chains)} chains in {args.top}, {sum(lengths)} flops, lengths {min(lengths)} "
          f"to {max(lengths)}, {warnings} warnings ({time.time() - started:.1f} s)")
    print(f"scan chains: wrote scan_chains_pkg.sv, scan_harness.sv and scan_chains.txt in {args.out}")


if __name__ == "__main__":
    main()
