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


def projection(point, item, technology):
    """The point of a segment's centre line beside a point inside its wire, or None"""
    (x0, y0), (x1, y1) = item.points
    x, y = point
    half = technology.width(item.layer) // 2
    if x0 == x1 and abs(x - x0) <= half and min(y0, y1) <= y <= max(y0, y1):
        return (x0, y)
    if y0 == y1 and abs(y - y0) <= half and min(x0, x1) <= x <= max(x0, x1):
        return (x, y0)
    return None


def end_points(items, technology):
    """Each item's points with the layers they lie on"""
    for item in items:
        layers = list(technology.via_layers(item.via)) if item.kind == "via" else [item.layer]
        if item.kind == "rect":
            continue
        for point in item.points:
            for layer in layers:
                yield layer, point


def join(parent, branch, technology):
    """Join a branch to its net's wire at one point of both

    The branch may touch the wire in several places, but one joint is drawn, since the extraction cuts a loop of
    path joints open and can then lose the branch. A branch point on a vertex of the net's wire is taken first;
    otherwise a point inside a segment's wire gets a stub to the segment's centre line, which is split there, or
    a point inside a via's pad gets a stub to the via's centre. A stub lies inside metal that is there already,
    so no shape changes.
    """
    vertices = set(end_points(parent, technology))
    points = sorted(set(end_points(branch, technology)))
    for layer, point in points:
        if (layer, point) in vertices:
            return parent + branch, 0, 1
    for layer, point in points:
        for index, item in enumerate(parent):
            if item.kind != "seg" or item.layer != layer:
                continue
            target = projection(point, item, technology)
            if target is None:
                continue
            joined = list(parent[:index])
            if target not in item.points:
                joined += [def_routing.Item("seg", layer, [item.points[0], target], taper=item.taper),
                           def_routing.Item("seg", layer, [target, item.points[1]], taper=item.taper)]
            else:
                joined.append(item)
            joined += parent[index + 1:]
            stubs = [def_routing.Item("seg", layer, [point, target])] if target != point else []
            return joined + branch + stubs, 1 if target not in item.points else 0, 1
    for layer, point in points:
        for via in parent:
            if via.kind != "via" or layer not in technology.via_layers(via.via):
                continue
            centre = via.points[0]
            for box_layer, x0, y0, x1, y1 in via.shapes(technology):
                if box_layer == layer and x0 <= point[0] <= x1 and y0 <= point[1] <= y1 \
                        and (point[0] == centre[0] or point[1] == centre[1]):
                    return parent + branch + [def_routing.Item("seg", layer, [point, centre])], 0, 1
    return parent + branch, 0, 0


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
                combined, splits, joints = join(own, items, technology)
                if not joints:
                    sys.exit("splice: FAIL %s meets no point of %s's wire" % (name, parent))
                changes[parent] = (changed.nets[parent]["pins"], changed.nets[parent]["options"], combined)
                print("splice: %s keeps %d items and takes %d from %s, %d joints, %d segments split"
                      % (parent, len(own), len(items), name, joints, splits))
            else:
                changes[name] = (changed.nets[name]["pins"], changed.nets[name]["options"], items)
                print("splice: %s takes %d items" % (name, len(items)))
    changed.write(args.out, changes)
    print("splice: %d nets changed, wrote %s" % (len(changes), args.out))


if __name__ == "__main__":
    main()
