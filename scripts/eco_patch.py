#!/usr/bin/env python3
# Functional ECO patch

import argparse
import collections
import hashlib
import math
import random
import re
import sys

sys.setrecursionlimit(200000)

BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*|clkbuf)_\d+$")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)_\d+$")
SCAN_TWIN = re.compile(r"^sg13g2_df(rbpq?)_(\d+)$")
PIN = re.compile(r"\.(\w+)\(((?:\\\S+\s|[^()\\])*)\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
CONSTANT = re.compile(r"^\d*'[bh]([01])$")


def say(text):
    print(f"eco_patch: {text}", flush=True)


def name_of(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def register_key(name):
    return name.split("$", 1)[0]


def hashed(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=16).hexdigest()


# Liberty: pin directions, bus widths and state of each cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        group = None
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
                if match and cell_depth is None:
                    cell = {"pins": {}, "state": False, "functions": {}}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", stripped)
                    if match:
                        group = match.group(2)
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                    if match and group is not None and group not in cell["pins"]:
                        cell["pins"][group] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match and group is not None:
                        cell["functions"][group] = match.group(1)
                    if re.match(r"(ff|latch|statetable)\s*\(", stripped) or "clock_gating_integrated_cell" in stripped:
                        cell["state"] = True
                depth += line.count("{") - line.count("}")
                if cell_depth is not None and depth <= cell_depth:
                    cell = None
                    cell_depth = None
                    group = None
    return cells


# Boolean function of Liberty on bit vectors: ! and ' negate, * & and juxtaposition AND, ^ XOR, + | OR
def evaluate(function, values, mask):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'()*&^+|]|[01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = mask & ~primary()
        elif token == "(":
            value = either()
            take()
        elif token == "0":
            value = 0
        elif token == "1":
            value = mask
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = mask & ~value
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    return either()


# Flat gate netlist: ports, and each instance's master and pin bits
class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        self.path = path
        self.ports = {}
        for direction, _, high, low, name in PORT.findall(text):
            name = name_of(name)
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for master, instance, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            instance = name_of(instance)
            cell = library.get(master)
            pins = {}
            for pin, expression in PIN.findall(body):
                expression = expression.strip()
                if not expression:
                    continue
                if expression.startswith("{"):
                    bits = [part for part in expression[1:-1].split(",")]
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = name_of(bit)
                else:
                    pins[pin] = name_of(expression)
            self.instances[instance] = (master, pins)
            for pin, net in pins.items():
                direction = self.direction(cell, pin, master)
                if direction == "output":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)
            else:
                self.loads[port].append(("", port))
        say(f"{path}: {len(self.instances)} instances, {len(self.ports)} port bits")

    @staticmethod
    def direction(cell, pin, master):
        if cell is None:
            raise SystemExit(f"eco_patch: no Liberty cell for {master}")
        base = pin.split("[", 1)[0]
        direction = cell["pins"].get(pin) or cell["pins"].get(base)
        if direction is None:
            raise SystemExit(f"eco_patch: {master} has no pin {pin}")
        return direction

    def master(self, instance):
        return self.instances[instance][0]

    def pins(self, instance):
        return self.instances[instance][1]


class Patch:
    def __init__(self, arguments):
        self.library = read_liberty(arguments.liberty)
        self.stdcells = {name for name in self.library if name.startswith("sg13g2_")}
        self.old = Netlist(arguments.old, self.library)
        self.new = Netlist(arguments.new, self.library)
        self.layout = Netlist(arguments.layout, self.library)
        self.places = self.read_places(arguments.defin)
        self.signatures = {}
        self.values = {}
        self.width = arguments.patterns
        self.mask = (1 << self.width) - 1
        self.max_fanout = arguments.max_fanout

    # Placements of the layout's instances, in database units
    @staticmethod
    def read_places(path):
        places = {}
        inside = False
        pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                if inside:
                    match = pattern.match(line)
                    if match:
                        name = match.group(1).replace("\\", "")
                        places[name] = (int(match.group(3)), int(match.group(4)))
        say(f"{path}: {len(places)} placed components")
        return places

    def is_state(self, master):
        return master not in self.stdcells or self.library[master]["state"]

    def is_buffer(self, master):
        return bool(BUFFER.match(master))

    def inputs(self, netlist, instance):
        master, pins = netlist.instances[instance]
        cell = self.library[master]
        return sorted((pin, net) for pin, net in pins.items()
                      if Netlist.direction(cell, pin, master) == "input")

    # Structural signature of a net: its cone up to registers, macros, clock gates and ports, buffers passed
    def signature(self, netlist, net):
        key = (id(netlist), net)
        if key in self.signatures:
            return self.signatures[key]
        constant = CONSTANT.match(net)
        if constant:
            value = hashed("constant", constant.group(1))
        elif net not in netlist.drivers:
            value = hashed("undriven", net)
        else:
            instance, pin = netlist.drivers[net]
            if instance == "":
                value = hashed("port", pin)
            else:
                master = netlist.master(instance)
                if self.is_state(master):
                    value = hashed("state", register_key(instance), pin)
                elif self.is_buffer(master):
                    value = self.signature(netlist, self.inputs(netlist, instance)[0][1])
                elif self.inverter_pair(netlist, instance):
                    value = self.signature(netlist, self.inverter_pair(netlist, instance))
                else:
                    function = re.sub(r"_\d+$", "", master)
                    value = hashed("gate", function, pin,
                                   tuple((input_pin, self.signature(netlist, input_net))
                                         for input_pin, input_net in self.inputs(netlist, instance)))
        self.signatures[key] = value
        return value

    # Random stimulus of a cone's start: a quarter of the patterns each at densities 1/2, 1/8, 7/8 and 1/32
    def stimulus(self, *key):
        generator = random.Random(hashed(*key))
        quarter = self.width // 4
        words = []
        for draws, combine in ((1, None), (3, "and"), (3, "or"), (5, "and")):
            value = generator.getrandbits(quarter)
            for _ in range(draws - 1):
                other = generator.getrandbits(quarter)
                value = value & other if combine == "and" else value | other
            words.append(value)
        return sum(word << (index * quarter) for index, word in enumerate(words))

    # Value of a net over the random patterns, from the same stimulus of state outputs and ports in both netlists
    def value(self, netlist, net):
        key = (id(netlist), net)
        if key in self.values:
            return self.values[key]
        constant = CONSTANT.match(net)
        if constant:
            result = self.mask if constant.group(1) == "1" else 0
        elif net not in netlist.drivers:
            result = self.stimulus("undriven", net)
        else:
            instance, pin = netlist.drivers[net]
            if instance == "":
                result = self.stimulus("port", pin)
            else:
                master = netlist.master(instance)
                if self.is_state(master):
                    result = self.stimulus("state", register_key(instance), pin)
                else:
                    function = self.library[master]["functions"].get(pin)
                    if function is None:
                        raise SystemExit(f"eco_patch: {master}/{pin} has no function")
                    inputs = {input_pin: self.value(netlist, input_net)
                              for input_pin, input_net in self.inputs(netlist, instance)}
                    result = evaluate(function, inputs, self.mask)
        self.values[key] = result
        return result

    # Input of the first of two inverters in a row, or None
    def inverter_pair(self, netlist, instance):
        if not INVERTER.match(netlist.master(instance)):
            return None
        inner = netlist.drivers.get(self.inputs(netlist, instance)[0][1])
        if not inner or inner[0] == "" or not INVERTER.match(netlist.master(inner[0])):
            return None
        return self.inputs(netlist, inner[0])[0][1]

    # Inputs of state elements and output ports, by register key and pin
    def sinks(self, netlist):
        found = {}
        for instance, (master, pins) in netlist.instances.items():
            if not self.is_state(master):
                continue
            for pin, net in self.inputs(netlist, instance):
                found[(register_key(instance), pin)] = net
        for port, direction in netlist.ports.items():
            if direction == "output":
                found[("", port)] = port
        return found

    # Source of a net through buffers: a driving state element's output, a port or a gate
    def source(self, netlist, net):
        seen = 0
        while net in netlist.drivers:
            instance, pin = netlist.drivers[net]
            if instance == "":
                return ("port", pin)
            master = netlist.master(instance)
            if self.inverter_pair(netlist, instance):
                net = self.inverter_pair(netlist, instance)
                continue
            if not self.is_buffer(master):
                return (register_key(instance) if self.is_state(master) else instance, pin)
            net = self.inputs(netlist, instance)[0][1]
            seen += 1
            if seen > 1000:
                break
        return ("undriven", net)

    def run(self, arguments):
        old_sinks = self.sinks(self.old)
        new_sinks = self.sinks(self.new)
        changed = []
        added = []
        for key, net in sorted(new_sinks.items()):
            if key[0] in arguments.leave_out:
                say(f"left out: {key[0]}/{key[1]}")
            elif key not in old_sinks:
                added.append(key)
            elif self.value(self.new, net) != self.value(self.old, old_sinks[key]):
                changed.append(key)
        removed = sorted(key for key in old_sinks if key not in new_sinks)
        if removed:
            raise SystemExit(f"eco_patch: the new netlist drops sinks {removed[:10]}, which this patch does not handle")
        new_registers = sorted({key[0] for key in added})
        say(f"{len(changed)} changed sinks, {len(added)} new sinks on {len(new_registers)} new state elements")
        for key in changed:
            say(f"changed: {key[0]}/{key[1]}")
        for key in added:
            say(f"new: {key[0]}/{key[1]}")

        # Gates of the old netlist by signature, for reuse where the layout still has their nets
        self.reusable = collections.defaultdict(list)
        for net, (instance, pin) in self.old.drivers.items():
            if instance and not self.is_state(self.old.master(instance)) and not self.is_buffer(self.old.master(instance)):
                self.reusable[self.signature(self.old, net)].append(net)
        self.layout_registers = {register_key(name): name for name, (master, _) in self.layout.instances.items()
                                 if self.is_state(master)}

        self.cells = []
        self.connections = []
        self.new_nets = []
        self.mapped = {}
        self.reused = []
        self.rewires = []
        self.flops = []

        # New state elements first, so that cones can reach their outputs
        new_instances = {register_key(name): name for name in self.new.instances}
        for key in new_registers:
            instance = new_instances[key]
            master, pins = self.new.instances[instance]
            if key in self.layout_registers:
                raise SystemExit(f"eco_patch: {key} is new to the netlist but stands in the layout")
            twin = SCAN_TWIN.match(master)
            if not twin:
                raise SystemExit(f"eco_patch: new state element {instance} is a {master}, which has no scan twin")
            q_net = pins["Q"]
            name = f"eco1_{self.clean(q_net)}"
            self.new_nets.append(name)
            self.mapped[q_net] = name
            self.flops.append({"name": instance, "master": f"sg13g2_sdf{twin.group(1)}_{twin.group(2)}",
                               "q": name, "pins": pins})

        # Sibling of each new flop: same clock and reset sources in the layout, the nearest by name, then place
        for flop in self.flops:
            pins = flop["pins"]
            clock = self.source(self.new, pins["CLK"])
            reset = self.source(self.new, pins["RESET_B"])
            candidates = []
            for name, (master, layout_pins) in self.layout.instances.items():
                if "SCD" not in layout_pins or "CLK" not in layout_pins:
                    continue
                if self.source(self.layout, layout_pins["CLK"]) != clock:
                    continue
                if self.source(self.layout, layout_pins.get("RESET_B", "")) != reset:
                    continue
                candidates.append(name)
            if not candidates:
                raise SystemExit(f"eco_patch: no flop in the layout shares clock {clock} and reset {reset} "
                                 f"with {flop['name']}")
            stem = re.sub(r"\[\d+\]$", "", register_key(flop["name"]))
            module = stem.rsplit(".", 1)[0]

            def rank(name):
                key = register_key(name)
                return (re.sub(r"\[\d+\]$", "", key) != stem, not key.startswith(module + "."),
                        -self.common_prefix(key, register_key(flop["name"])), name)

            sibling = min(candidates, key=rank)
            layout_pins = self.layout.pins(sibling)
            flop.update(sibling=sibling, clock_net=layout_pins["CLK"], reset_net=layout_pins["RESET_B"],
                        enable_net=layout_pins["SCE"], clock_source=clock, reset_source=reset)
            say(f"new flop {flop['name']}: sibling {sibling}, clock from {clock[0]}, reset from {reset[0]}")

        # Cones of the changed and new sinks
        for key in changed + added:
            instance = new_instances[key[0]] if key[0] else ""
            net = new_sinks[key]
            if key[0] in {register_key(flop["name"]) for flop in self.flops}:
                flop = next(flop for flop in self.flops if register_key(flop["name"]) == key[0])
                if key[1] in ("CLK", "RESET_B"):
                    continue
                self.connections.append((flop["name"], key[1], self.map_net(net)))
                continue
            if key[0] == "":
                raise SystemExit(f"eco_patch: output port {key[1]} changed, which this patch does not handle")
            layout_instance = self.layout_registers.get(key[0])
            if layout_instance is None:
                raise SystemExit(f"eco_patch: {key[0]} is not in the layout")
            self.rewires.append((layout_instance, key[1], self.map_net(net)))
        for flop in self.flops:
            self.connections.append((flop["name"], "CLK", flop["clock_net"]))
            self.connections.append((flop["name"], "RESET_B", flop["reset_net"]))
            self.connections.append((flop["name"], "SCE", flop["enable_net"]))
            self.connections.append((flop["name"], "Q", flop["q"]))

        self.place()
        self.spread_loads(arguments.max_fanout)
        self.sweep()
        self.write(arguments)

    @staticmethod
    def common_prefix(first, second):
        count = 0
        for one, other in zip(first, second):
            if one != other:
                break
            count += 1
        return count

    @staticmethod
    def clean(name):
        return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")

    # Net of the layout for a net of the new netlist, copying gates that the layout lacks
    def map_net(self, net):
        if net in self.mapped:
            return self.mapped[net]
        constant = CONSTANT.match(net)
        if constant:
            result = self.copy_tie(net, constant.group(1))
        else:
            instance, pin = self.new.drivers[net]
            if instance == "":
                if net not in self.layout.drivers:
                    raise SystemExit(f"eco_patch: port {net} has no net in the layout")
                result = net
            else:
                master = self.new.master(instance)
                if self.is_state(master):
                    layout_instance = self.layout_registers.get(register_key(instance))
                    if layout_instance is None:
                        raise SystemExit(f"eco_patch: {instance} feeds the patch but is not in the layout")
                    result = self.layout.pins(layout_instance).get(pin)
                    if result is None:
                        raise SystemExit(f"eco_patch: {layout_instance}/{pin} has no net in the layout")
                elif self.is_buffer(master):
                    result = self.map_net(self.inputs(self.new, instance)[0][1])
                else:
                    result = self.reuse(net) or self.copy_gate(net, instance, master)
        self.mapped[net] = result
        return result

    # An old net of the same cone, still driven in the layout by the gate that synthesis made, with room for new
    # loads
    def reuse(self, net):
        for candidate in self.reusable.get(self.signature(self.new, net), []):
            old_driver = self.old.drivers[candidate]
            room = len(self.layout.loads.get(candidate, [])) <= self.max_fanout - 3
            if self.layout.drivers.get(candidate) == old_driver and room:
                self.reused.append(candidate)
                return candidate
        return None

    def copy_gate(self, net, instance, master):
        name = f"eco1_{self.clean(instance)}"
        output = f"eco1_{self.clean(net)}"
        self.new_nets.append(output)
        self.mapped[net] = output
        self.cells.append({"name": name, "master": master})
        for pin, input_net in self.inputs(self.new, instance):
            self.connections.append((name, pin, self.map_net(input_net)))
        output_pin = self.new.drivers[net][1]
        self.connections.append((name, output_pin, output))
        return output

    def copy_tie(self, net, value):
        name = f"eco1_tie_{value}"
        output = f"eco1_tie_{value}_net"
        if name not in {cell["name"] for cell in self.cells}:
            master = "sg13g2_tiehi" if value == "1" else "sg13g2_tielo"
            self.cells.append({"name": name, "master": master})
            self.new_nets.append(output)
            self.connections.append((name, "L_HI" if value == "1" else "L_LO", output))
        return output

    # Places: new gates at the mean of the placed cells on their nets, new flops beside their siblings
    def place(self):
        pins_on = collections.defaultdict(list)
        for instance, pin, net in self.connections:
            pins_on[net].append(instance)
        for instance, pin, net in self.rewires:
            pins_on[net].append(instance)
        neighbours = collections.defaultdict(set)
        for net, instances in pins_on.items():
            layout_pins = [instance for instance, _ in self.layout.loads.get(net, [])]
            driver = self.layout.drivers.get(net)
            if driver and driver[0]:
                layout_pins.append(driver[0])
            if len(layout_pins) > 16:
                layout_pins = []
            for instance in instances:
                neighbours[instance].update(layout_pins)
                neighbours[instance].update(other for other in instances if other != instance)
        locations = {name: place for name, place in self.places.items()}
        for flop in self.flops:
            x, y = self.places[flop["sibling"]]
            locations[flop["name"]] = (x, y)
            flop["x"], flop["y"] = x, y
        for _ in range(20):
            for cell in self.cells:
                known = [locations[name] for name in neighbours[cell["name"]] if name in locations]
                if known:
                    locations[cell["name"]] = (sum(x for x, _ in known) // len(known),
                                               sum(y for _, y in known) // len(known))
        for cell in self.cells:
            if cell["name"] not in locations:
                raise SystemExit(f"eco_patch: no place for {cell['name']}")
            cell["x"], cell["y"] = locations[cell["name"]]

    # Move new loads off layout nets that would pass the fanout limit, onto the nearest copy of the same signal
    # behind buffers that has room; a copy of a clock is a leaf of the same tree
    def spread_loads(self, limit):
        copies = collections.defaultdict(list)
        for net, (instance, pin) in self.layout.drivers.items():
            if instance and self.is_buffer(self.layout.master(instance)):
                copies[self.source(self.layout, net)].append(net)
        for net in list(self.layout.drivers):
            source = self.source(self.layout, net)
            if source in copies and net not in copies[source]:
                copies[source].append(net)
        loads = {net: len(items) for net, items in self.layout.loads.items()}
        for instance, pin, net in self.rewires:
            loads[self.layout.pins(instance)[pin]] -= 1
        locations = {cell["name"]: (cell["x"], cell["y"]) for cell in self.cells + self.flops}
        moved = 0
        clones = {}
        index = -1
        while index + 1 < len(self.connections):
            index += 1
            instance, pin, net = self.connections[index]
            if net in clones and clones[net][1] < limit:
                clone_net, count = clones[net]
                clones[net] = (clone_net, count + 1)
                self.connections[index] = (instance, pin, clone_net)
                continue
            if net not in self.layout.drivers or pin in ("Q", "X", "Y", "L_HI", "L_LO"):
                continue
            if loads.get(net, 0) < limit:
                loads[net] = loads.get(net, 0) + 1
                continue
            x, y = locations[instance]
            source = self.source(self.layout, net)
            room = [other for other in copies.get(source, []) if loads.get(other, 0) < limit
                    and not CONSTANT.match(other)]
            if pin == "CLK":
                room = [other for other in room
                        if all(load_pin == "CLK" for _, load_pin in self.layout.loads.get(other, []))]
                depth = self.depth(net)
                level = [other for other in room if self.depth(other) == depth]
                room = level or room
            driver = self.layout.drivers[net][0]
            if not room and driver and not self.is_state(self.layout.master(driver)) and pin != "CLK":
                clone = self.clone(driver, net, x, y)
                clones[net] = (clone, 1)
                locations[f"eco1_clone_{self.clean(net)}"] = (x, y)
                self.connections[index] = (instance, pin, clone)
                say(f"{instance}/{pin}: {net} is full, so its driver {driver} is cloned")
                continue
            if not room:
                raise SystemExit(f"eco_patch: {instance}/{pin} would pass the fanout limit on {net}, "
                                 f"and no copy of {source} has room")
            choice = min(room, key=lambda other: self.distance(other, x, y))
            loads[choice] = loads.get(choice, 0) + 1
            self.connections[index] = (instance, pin, choice)
            moved += 1
            say(f"{instance}/{pin} moved from {net} ({loads.get(net, 0)} loads) to {choice}")
        say(f"{moved} new loads moved to copies with room")

    # Copy of a full net's driving gate beside the new load, on the same inputs
    def clone(self, driver, net, x, y):
        name = f"eco1_clone_{self.clean(net)}"
        output = f"{name}_net"
        master, pins = self.layout.instances[driver]
        self.cells.append({"name": name, "master": master, "x": x, "y": y})
        self.new_nets.append(output)
        for pin, input_net in self.inputs(self.layout, driver):
            self.connections.append((name, pin, input_net))
        output_pin = self.layout.drivers[net][1]
        self.connections.append((name, output_pin, output))
        return output

    # Buffers between a net and its source, which sets a clock leaf's arrival
    def depth(self, net):
        count = 0
        while net in self.layout.drivers and self.layout.drivers[net][0]:
            instance = self.layout.drivers[net][0]
            if not self.is_buffer(self.layout.master(instance)):
                break
            net = self.inputs(self.layout, instance)[0][1]
            count += 1
        return count

    def distance(self, net, x, y):
        driver = self.layout.drivers.get(net)
        if driver and driver[0] in self.places:
            other_x, other_y = self.places[driver[0]]
            return abs(other_x - x) + abs(other_y - y)
        return math.inf

    # Cells of the layout that the rewiring leaves without loads, swept back to state elements and ports
    def sweep(self):
        loads = {net: list(items) for net, items in self.layout.loads.items()}
        for instance, pin, net in self.rewires:
            old_net = self.layout.pins(instance)[pin]
            loads[old_net] = [item for item in loads[old_net] if item != (instance, pin)]
            loads.setdefault(net, []).append((instance, pin))
        for instance, pin, net in self.connections:
            loads.setdefault(net, []).append((instance, pin))
        removed = []
        queue = [self.layout.pins(instance)[pin] for instance, pin, _ in self.rewires]
        while queue:
            net = queue.pop()
            if loads.get(net) or net not in self.layout.drivers:
                continue
            instance, pin = self.layout.drivers[net]
            if instance == "" or instance in removed:
                continue
            master = self.layout.master(instance)
            if self.is_state(master):
                say(f"sweep stops at {instance}, whose {pin} is left without loads")
                continue
            outputs = [item for item in self.layout.pins(instance).items()
                       if Netlist.direction(self.library[master], item[0], master) == "output"]
            if any(loads.get(output_net) for _, output_net in outputs):
                continue
            removed.append(instance)
            for input_pin, input_net in self.inputs(self.layout, instance):
                loads[input_net] = [item for item in loads.get(input_net, []) if item != (instance, input_pin)]
                queue.append(input_net)
        self.removed = sorted(removed)

    def write(self, arguments):
        def word(text):
            return "{" + str(text) + "}"

        lines = ["# Generated by scripts/eco_patch.py from the released layout's netlist and the two syntheses"]
        lines.append(f"set eco_new_nets [list {' '.join(word(net) for net in self.new_nets)}]")
        lines.append("set eco_cells [list \\")
        for cell in self.cells:
            lines.append(f"    [list {word(cell['name'])} {cell['master']} {cell['x']} {cell['y']}] \\")
        lines.append("]")
        lines.append("set eco_flops [list \\")
        for flop in self.flops:
            lines.append(f"    [list {word(flop['name'])} {flop['master']} {flop['x']} {flop['y']} "
                         f"{word(flop['sibling'])}] \\")
        lines.append("]")
        lines.append("set eco_connections [list \\")
        for instance, pin, net in self.connections:
            lines.append(f"    [list {word(instance)} {pin} {word(net)}] \\")
        lines.append("]")
        lines.append("set eco_rewires [list \\")
        for instance, pin, net in self.rewires:
            lines.append(f"    [list {word(instance)} {pin} {word(net)}] \\")
        lines.append("]")
        lines.append(f"set eco_swept [list {' '.join(word(name) for name in self.removed)}]")
        lines.append(f"set eco_reused [list {' '.join(word(name) for name in sorted(set(self.reused)))}]")
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        say(f"{len(self.cells)} gates and {len(self.flops)} flops to add, {len(self.rewires)} pins to rewire, "
            f"{len(set(self.reused))} nets of the layout reused, {len(self.removed)} cells to sweep")
        say(f"wrote {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="Patch of a routed layout from an old and a new synthesis")
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--def", dest="defin", required=True, help="DEF written from the layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--leave-out", action="append", default=[],
                        help="register whose cone the patch leaves out, to show that the checks find it")
    parser.add_argument("--max-fanout", type=int, default=8, help="loads that a net of the layout may drive")
    parser.add_argument("--patterns", type=int, default=1 << 18, help="random patterns that find the changed cones")
    Patch(parser.parse_args()).run(parser.parse_args())


if __name__ == "__main__":
    main()
