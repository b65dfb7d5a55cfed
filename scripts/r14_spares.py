#!/usr/bin/env python3
"""Spare cells for release 1.4's change

Maps each gate, mux and flop of the change's logic table onto a spare cell of release 1.3's routed top, picks the
scan-enable and reset leaves that the new muxes and flops join, and the scan chain link that the new registers
are stitched into. The cost is the wire that the change adds: the half perimeter of each new net, and for a
released net the distance from each new pin to the nearest pin that the net already has. The search starts from
the nearest free spares and moves one gate at a time while the cost falls, so that the result is repeatable.
"""

import argparse
import csv
import re
import sys

import def_routing

KINDS = {"nand2": ["nand2"], "nor2": ["nor2"], "nand3": ["nand3"], "nor3": ["nor3"], "aoi21": ["aoi21"],
         "inv": ["inv0", "inv1"], "mux2": ["mux2"], "xor2": ["xor2"], "buf4": ["buf4"], "flop": ["flop"]}
FANOUT_LIMIT = 8


def read_table(path):
    rows = []
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        rows.append(row)
    return rows


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--reach", type=float, default=700.0, help="um from the register file's centre")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print("spares: reading %s" % args.def_file)
    design = def_routing.Design(args.def_file)
    units = 1000.0
    position = {name: (x / units, y / units) for name, (master, x, y, orient) in design.components.items()}
    pins_of_net = {name: net["pins"] for name, net in design.nets.items()}
    net_of_pin = {}
    for name, pins in pins_of_net.items():
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = name

    # Register file and the spare pool around it
    flops = [name for name, (master, x, y, orient) in design.components.items()
             if name.startswith("u_registers.") and "df" in master]
    centre = (sum(position[name][0] for name in flops) / len(flops), sum(position[name][1] for name in flops) / len(flops))
    print("spares: %d register file flops, centre %.1f %.1f" % (len(flops), *centre))
    spares = {}
    for name in design.components:
        match = re.match(r"spare_(\d+)_([a-z0-9]+)$", name)
        if match and not match.group(2).startswith("tie") and distance(position[name], centre) <= args.reach:
            spares.setdefault(match.group(2), []).append(name)
    clusters = sorted({name.split("_")[1] for kind in spares.values() for name in kind})
    print("spares: %d clusters within %.0f um: %s" % (len(clusters), args.reach, " ".join(clusters)))

    table = read_table(args.table)
    gates = {}
    for row in table:
        if row["kind"] != "moved":
            gates.setdefault(row["gate"], row["kind"])

    # Leaves of the scan-enable and reset trees: buffer-driven nets with room under the fanout limit
    def leaves(pin, want):
        found = {}
        for name, pins in pins_of_net.items():
            loads = [(inst, p) for inst, p in pins if p == pin and inst in design.components
                     and design.components[inst][0].startswith("sg13g2_")]
            if not loads:
                continue
            drivers = [inst for inst, p in pins if p == "X" and design.components.get(inst, ("",))[0].startswith("sg13g2_buf")]
            if not drivers or not want(name, loads):
                continue
            found[name] = len(pins) - 1
        return found

    scan_leaves = leaves("SCE", lambda name, loads: True)
    reset_leaves = leaves("RESET_B", lambda name, loads: any(inst.startswith("u_registers.") for inst, p in loads))
    print("spares: %d scan-enable and %d reset leaves" % (len(scan_leaves), len(reset_leaves)))

    # Chain links inside the register file: a scan flop's SCD driven by another register file flop's Q
    links = []
    for inst in flops:
        net = net_of_pin.get((inst, "SCD"))
        if net is None:
            continue
        drivers = [d for d, p in pins_of_net[net] if p == "Q" and d.startswith("u_registers.")]
        if len(drivers) == 1:
            links.append((drivers[0], inst, net))
    print("spares: %d chain links between register file flops" % len(links))

    def pin_position(gate, assignment):
        return position[assignment[gate]] if gate in assignment else position[gate]

    def cost(assignment, report=False):
        total = 0.0
        nets = {}
        for row in table:
            gate = row["gate"]
            if gate.startswith("$"):
                continue
            nets.setdefault(row["net"], []).append(pin_position(gate, assignment))
        chosen = {}
        for net, points in nets.items():
            if net.startswith("$"):
                continue
            if net in pins_of_net:
                old = [position[inst] for inst, p in pins_of_net[net] if inst in position]
                for point in points:
                    total += min(distance(point, other) for other in old)
            else:
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                total += max(xs) - min(xs) + max(ys) - min(ys)
        # Leaves and the chain link, each nearest its new pins
        for choice, candidates in (("$scan_enable", scan_leaves), ("$reset", reset_leaves)):
            taken = {}
            for row in table:
                if row["net"] != choice:
                    continue
                point = pin_position(row["gate"], assignment)
                best = None
                for net, fanout in candidates.items():
                    if fanout + taken.get(net, 0) + 1 > FANOUT_LIMIT - 2:
                        continue
                    near = min(distance(point, position[inst]) for inst, p in pins_of_net[net] if inst in position)
                    if best is None or near < best[0]:
                        best = (near, net)
                taken[best[1]] = taken.get(best[1], 0) + 1
                chosen[(row["gate"], choice)] = best[1]
                total += best[0]
        first = [row["gate"] for row in table if row["net"] == "$chain_in"][0]
        last = [row["gate"] for row in table if row["net"] == "eco14_idle_enable" and row["pin"] == "Q"][0]
        best = None
        for driver, load, net in links:
            near = min(distance(pin_position(first, assignment), position[inst]) for inst, p in pins_of_net[net])
            near += distance(pin_position(last, assignment), position[load])
            if best is None or near < best[0]:
                best = (near, driver, load, net)
        total += best[0]
        chosen["chain"] = best[1:]
        return total, chosen

    # Start from the nearest free spare of each kind, in table order
    assignment = {}
    used = set()
    for gate, kind in gates.items():
        anchors = [position[inst] for row in table if row["gate"] == gate and row["net"] in pins_of_net
                   for inst, p in pins_of_net[row["net"]] if inst in position] or [centre]
        target = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
        candidates = sorted((distance(position[name], target), name) for suffix in KINDS[kind]
                            for name in spares.get(suffix, []) if name not in used)
        if not candidates:
            sys.exit("spares: FAIL no free spare %s for %s" % (kind, gate))
        assignment[gate] = candidates[0][1]
        used.add(candidates[0][1])
    total, chosen = cost(assignment)
    print("spares: first mapping, %.0f um of new wire" % total)

    # Move one gate at a time, or swap two of a kind, while the wire falls
    improved = True
    rounds = 0
    while improved:
        improved = False
        rounds += 1
        for gate, kind in gates.items():
            for suffix in KINDS[kind]:
                for name in sorted(spares.get(suffix, [])):
                    if name == assignment[gate]:
                        continue
                    trial = dict(assignment)
                    other = [g for g, inst in assignment.items() if inst == name]
                    if other:
                        trial[other[0]] = assignment[gate]
                    trial[gate] = name
                    value, trial_chosen = cost(trial)
                    if value < total - 1e-6:
                        assignment, total, chosen = trial, value, trial_chosen
                        improved = True
    print("spares: %d rounds, %.0f um of new wire" % (rounds, total))

    # Count the cells by kind against the pool within reach
    need = {}
    for gate, kind in gates.items():
        need[kind] = need.get(kind, 0) + 1
    for kind in sorted(need):
        have = sum(len(spares.get(suffix, [])) for suffix in KINDS[kind])
        print("spares: %-6s %2d used of %2d within reach" % (kind, need[kind], have))
        if need[kind] > have:
            sys.exit("spares: FAIL the table needs more %s than the pool holds" % kind)

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/r14_spares.py from %s and %s\n" % (args.table, args.def_file))
        handle.write("name,value\n")
        for gate in gates:
            handle.write("%s,%s\n" % (gate, assignment[gate]))
            print("spares: %-4s %-6s %-18s at %7.1f %7.1f" % (gate, gates[gate], assignment[gate], *position[assignment[gate]]))
        for (gate, choice), net in sorted((key, value) for key, value in chosen.items() if key != "chain"):
            handle.write("%s%s,%s\n" % (gate, choice, net))
            print("spares: %-4s %-12s on %s" % (gate, choice, net))
        driver, load, net = chosen["chain"]
        handle.write("$chain_in,%s\n$chain_out,%s\n$chain_pin,SCD\n" % (net, load))
        print("spares: chain link %s -> %s (net %s) takes the new registers" % (driver, load, net))
    print("spares: wrote %s" % args.out)


if __name__ == "__main__":
    main()
