#!/usr/bin/env python3
"""Splice the router's new wires into release 1.4's changed DEF

A new net takes the wire that the scratch session routed. A released net that gained pins keeps its own wire
and takes its branch's wire as well; where the branch ends inside one of the net's segments, that segment is
split there, so that the two wires meet at a point of both.
"""

import argparse
import os
import sys
import tkinter

import def_routing


def on_segment(point, item):
    (x0, y0), (x1, y1) = item.points
    x, y = point
    if x0 == x1 == x:
        return min(y0, y1) < y < max(y0, y1)
    if y0 == y1 == y:
        return min(x0, x1) < x < max(x0, x1)
    return False


def join(parent, branch, technology):
    """Split the parent's segments where the branch's end points fall inside them"""
    points = {}
    for item in branch:
        for point in item.points:
            layers = [item.layer]
            if item.kind == "via":
                layers = list(technology.via_layers(item.via))
            for layer in layers:
                points.setdefault(layer, set()).add(point)
    joined = []
    splits = 0
    for item in parent:
        cuts = []
        if item.kind == "seg":
            cuts = sorted(point for point in points.get(item.layer, ()) if on_segment(point, item))
        if not cuts:
            joined.append(item)
            continue
        (x0, y0), (x1, y1) = item.points
        forward = (x1, y1) > (x0, y0)
        chain = [(x0, y0)] + (cuts if forward else cuts[::-1]) + [(x1, y1)]
        for start, end in zip(chain, chain[1:]):
            joined.append(def_routing.Item("seg", item.layer, [start, end], taper=item.taper))
        splits += len(cuts)
    return joined + branch, splits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", required=True, help="the changed DEF")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF")
    parser.add_argument("--nets", required=True, help="the scratch session's list of routed nets")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = def_routing.Technology(args.lef, args.changed)
    technology.read_def_vias(args.routed)
    print("splice: reading %s and %s" % (args.changed, args.routed))
    changed = def_routing.Design(args.changed)
    routed = def_routing.Design(args.routed)
    tcl = tkinter.Tcl()
    changes = {}
    with open(args.nets) as handle:
        for line in handle:
            name, is_branch, parent = tcl.splitlist(line)
            items = routed.items(name, technology)
            if not items:
                sys.exit("splice: FAIL %s has no wire from the router" % name)
            if is_branch == "1":
                own = changed.items(parent, technology)
                if parent in changes:
                    own = changes[parent][2]
                combined, splits = join(own, items, technology)
                changes[parent] = (changed.nets[parent]["pins"], changed.nets[parent]["options"], combined)
                print("splice: %s keeps %d items and takes %d from %s, %d segments split at the joint"
                      % (parent, len(own), len(items), name, splits))
            else:
                changes[name] = (changed.nets[name]["pins"], changed.nets[name]["options"], items)
                print("splice: %s takes %d items" % (name, len(items)))
    changed.write(args.out, changes)
    print("splice: %d nets changed, wrote %s" % (len(changes), args.out))


if __name__ == "__main__":
    main()
