#!/usr/bin/env python3
"""Release 1.4's change on release 1.3's routed top, in its DEF

Reconnects the spare cells and released pins as the logic table and the spare mapping give them, prunes the
wires of released nets that lose a pin back to what their other pins need, and makes the revision bits' cuts and
fills of release 1.3's table. Writes the changed DEF, with every released wire otherwise as it was, and a plan of
what the router must add: the new nets, and the branches that join new pins to released nets.
"""

import argparse
import csv
import json
import re
import sys
import tkinter

import def_routing

REVISION_PIN = {"high": "L_HI", "low": "L_LO"}


def read_rows(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--table", required=True)
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--pins", required=True, help="pin boxes of the start database")
    parser.add_argument("--revision", required=True, help="release 1.3's table of cuts and fills")
    parser.add_argument("--flip", default="", help="revision bits to change")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    technology = def_routing.Technology(args.lef, args.def_file)
    print("change: reading %s" % args.def_file)
    design = def_routing.Design(args.def_file)
    tcl = tkinter.Tcl()
    pin_boxes = {}
    with open(args.pins) as handle:
        for line in handle:
            inst, pin, x0, y0, x1, y1 = tcl.splitlist(line)
            pin_boxes[(inst, pin)] = ("Metal1", int(x0), int(y0), int(x1), int(y1))

    net_of_pin = {}
    for name in design.order:
        for pin in design.nets[name]["pins"]:
            net_of_pin[tuple(pin)] = name
    pins = {name: [tuple(pin) for pin in design.nets[name]["pins"]] for name in design.order}
    lost = {}
    gained = {}
    new_nets = []

    def take(inst, pin):
        net = net_of_pin.pop((inst, pin), None)
        if net is not None:
            pins[net].remove((inst, pin))
            lost.setdefault(net, []).append((inst, pin))
        return net

    def give(inst, pin, net):
        if net not in pins:
            pins[net] = []
            new_nets.append(net)
        pins[net].append((inst, pin))
        net_of_pin[(inst, pin)] = net
        if net in design.nets:
            gained.setdefault(net, []).append((inst, pin))

    # Resolve the picker's choices and place each table row
    mapping = {row["name"]: row["value"] for row in read_rows(args.mapping)}
    rows = read_rows(args.table)
    used = {}
    for row in rows:
        gate, kind, pin, net = row["gate"], row["kind"], row["pin"], row["net"]
        if net.startswith("$"):
            net = mapping.get(gate + net, mapping.get(net))
        if gate.startswith("$"):
            gate = mapping[gate]
        if pin.startswith("$"):
            pin = mapping[pin]
        if kind != "moved":
            inst = mapping[gate]
            if not re.match(r"spare_\d+_", inst):
                sys.exit("change: FAIL %s maps to %s, which is no spare cell" % (gate, inst))
            used[inst] = kind
            gate = inst
        if net is None:
            sys.exit("change: FAIL no choice for %s" % row)
        if gate not in design.components:
            sys.exit("change: FAIL no instance %s in the start layout" % gate)
        old = take(gate, pin)
        if kind != "moved" and old is not None and not re.match(r"spare_\d+_tied\d+$", old) \
                and not (pin == "CLK" and kind == "flop"):
            sys.exit("change: FAIL %s/%s was on released net %s, where a spare input sits on its tie" % (gate, pin, old))
        give(gate, pin, net)
        print("change: %s/%s %s -> %s" % (gate, pin, old or "(open)", net))
    print("change: %d spare cells used, %d new nets, %d released nets gain pins, %d lose pins"
          % (len(used), len(new_nets), len(gained), len(lost)))

    changes = {}

    # Prune the wires of nets that lost a pin
    # A cluster's tie net was drawn to reach every input of the cluster, so what is left of it runs over the
    # inputs that the change frees and shuts them in. Such a net is routed again whole; it holds no shape above
    # Metal3, so no mask above Metal4 changes.
    pruned = {}
    rerouted = []
    for net in sorted(lost):
        items = design.items(net, technology)
        if re.match(r"spare_\d+_tied\d+$", net):
            if any(item.layer not in ("Metal1", "Metal2", "Metal3") for item in items):
                sys.exit("change: FAIL tie net %s has wire above Metal3" % net)
            rerouted.append(net)
            pruned[net] = [len(items), 0]
            changes[net] = (pins[net], design.nets[net]["options"], [])
            print("change: %s loses %s, routed again whole (%d items on Metal1 to Metal3)"
                  % (net, " ".join("%s/%s" % pin for pin in lost[net]), len(items)))
            continue
        terminals = [pin_boxes[pin] for pin in pins[net] if pin in pin_boxes]
        gone = [pin_boxes[pin] for pin in lost[net] if pin in pin_boxes]
        kept = def_routing.prune(items, terminals, gone, technology)
        pruned[net] = [len(items), len(kept)]
        changes[net] = (pins[net], design.nets[net]["options"], kept)
        print("change: %s loses %s, wire pruned from %d to %d items"
              % (net, " ".join("%s/%s" % pin for pin in lost[net]), len(items), len(kept)))

    # Revision bits: the other cell joins the bit's net by the fill, the selected keeps its stub
    flips = [int(bit) for bit in args.flip.split()]
    revision = []
    for row in read_rows(args.revision):
        bit = int(row["bit"])
        if bit not in flips:
            continue
        units = 1000
        box = lambda prefix: tuple(round(float(row[prefix + key]) * units) for key in ("_x0", "_y0", "_x1", "_y1"))
        cut, fill = box("cut"), box("fill")
        selected = (row["selected"], REVISION_PIN[row["reads"]])
        other_kind = "low" if row["reads"] == "high" else "high"
        other = (row["other"], REVISION_PIN[other_kind])
        bit_net = net_of_pin[selected]
        alt_net = net_of_pin[other]
        if alt_net in lost or bit_net in lost or alt_net in gained or bit_net in gained:
            sys.exit("change: FAIL a revision net is also changed by the table")
        bit_items = design.items(bit_net, technology)
        alt_items = design.items(alt_net, technology)
        stub, rest = [], []
        for item in bit_items:
            shapes = item.shapes(technology)
            if item.kind == "seg" and item.layer == "Metal2" and def_routing.touches(shapes[0], ("Metal2",) + cut):
                (x0, y0), (x1, y1) = item.points
                if x0 != x1:
                    sys.exit("change: FAIL bit %d's channel runs across its cut" % bit)
                low, high = sorted((y0, y1))
                half = technology.width("Metal2") // 2
                below = def_routing.Item("seg", "Metal2", [(x0, low), (x0, cut[1] - half)])
                above = def_routing.Item("seg", "Metal2", [(x0, cut[3] + half), (x0, high)])
                parts = [part for part in (below, above) if part.points[0][1] < part.points[1][1]]
                for part in parts:
                    rest.append(part)
                continue
            rest.append(item)
        # The selected cell's Via1 and the channel up to the cut form its stub; the rest stays on the bit's net
        pin_box = pin_boxes[selected]
        channel = round(float(row["selected_via_x"]) * units)
        side = 1 if float(row["exit_y"]) * units > (pin_box[2] + pin_box[4]) / 2 else -1
        for item in list(rest):
            shapes = item.shapes(technology)
            on_pin = any(def_routing.touches(shape, pin_box) for shape in shapes)
            if item.kind == "via" and on_pin:
                rest.remove(item)
                stub.append(item)
            elif item.kind == "seg" and item.layer == "Metal2":
                (x0, y0), (x1, y1) = item.points
                low, high = sorted((y0, y1))
                in_channel = x0 == x1 == channel and low >= pin_box[2] - technology.width("Metal2") * 2 \
                    and high <= pin_box[4] + technology.width("Metal2") * 2
                if in_channel and ((side > 0 and high <= cut[1]) or (side < 0 and low >= cut[3])):
                    rest.remove(item)
                    stub.append(item)
            elif item.kind == "seg" and item.layer == "Metal1" and on_pin:
                rest.remove(item)
                stub.append(item)
        # Draw the fill as a wire from the arm's end to the channel, whose shape beyond the gap lies on both
        half = technology.width("Metal2") // 2
        junction = (fill[1] + fill[3]) // 2
        if fill[3] - fill[1] != 2 * half:
            sys.exit("change: FAIL bit %d's fill is not one Metal2 wire tall" % bit)
        patch = def_routing.Item("seg", "Metal2", [(fill[0] - half, junction), (fill[2] + half, junction)])
        bit_pins = [pin for pin in pins[bit_net] if pin != selected] + [other]
        alt_pins = [pin for pin in pins[alt_net] if pin != other] + [selected]
        pins[bit_net], pins[alt_net] = bit_pins, alt_pins
        changes[bit_net] = (bit_pins, design.nets[bit_net]["options"], rest + alt_items + [patch])
        changes[alt_net] = (alt_pins, design.nets[alt_net]["options"], stub)
        revision.append({"bit": bit, "net": bit_net, "stub_net": alt_net, "reads": other_kind})
        print("change: revision bit %d reads %s: %s joins %s by the fill, %s keeps its stub on %s"
              % (bit, other_kind, other[0], bit_net, selected[0], alt_net))

    # Nets that only gain pins keep their wires; new nets have none yet
    for net in gained:
        if net not in changes:
            changes[net] = (pins[net], design.nets[net]["options"], design.items(net, technology))
    for net in new_nets:
        changes[net] = (pins[net], "+ USE SIGNAL", [])
    for net, (net_pins, options, items) in changes.items():
        if net in design.nets and not net_pins:
            sys.exit("change: FAIL %s is left without pins" % net)
    design.write(args.out, changes, new_nets)
    plan = {
        "used": used,
        "new_nets": new_nets,
        "branches": {net: [list(pin) for pin in added] for net, added in gained.items()},
        "lost": {net: [list(pin) for pin in removed] for net, removed in lost.items()},
        "pruned": pruned,
        "rerouted": rerouted,
        "revision": revision,
    }
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    # The router's part of the plan, for the scratch session
    with open(args.plan.rsplit(".", 1)[0] + ".tcl", "w") as handle:
        handle.write("# Generated by scripts/r14_change.py\n")
        handle.write("set eco_new_nets {%s}\n" % " ".join("{%s}" % net for net in new_nets + rerouted))
        handle.write("set eco_branches {\n")
        for net, added in gained.items():
            handle.write("    {%s} {%s}\n" % (net, " ".join("{%s} %s" % pin for pin in added)))
        handle.write("}\n")
        handle.write("set eco_held_revision {%s}\n" % " ".join("{%s} {%s}" % (entry["net"], entry["stub_net"])
                                                              for entry in revision))
    print("change: wrote %s and %s" % (args.out, args.plan))


if __name__ == "__main__":
    main()
