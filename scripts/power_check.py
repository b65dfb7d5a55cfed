#!/usr/bin/env python3
# Supply drop and current density check

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

RAILS = ("VDD", "VSS")
BIN_UM = 20.0
TOLERANCE_UM = 0.002


class CheckError(Exception):
    pass


def progress(text):
    print(f"power check: {text}", flush=True)


def require(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    return path


def number_of(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{path}:{line}: unreadable number {text!r}") from None
    if not math.isfinite(value):
        raise CheckError(f"{path}:{line}: {text} is no finite number")
    return value


def read_text(path):
    with open(require(path)) as handle:
        return handle.read()


# Technology LEF: layer order, kinds and DC current limits
def read_tech_lef(path):
    layers = []
    kinds = {}
    limits = {}
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and current is None:
            current = words[1]
            layers.append(current)
        elif current is not None and words[0] == "END" and words[1:] == [current]:
            current = None
        elif current is not None and words[0] == "TYPE":
            kinds[current] = words[1].rstrip(";")
        elif current is not None and words[0] == "DCCURRENTDENSITY":
            # The kit gives one average value a layer. A table by width or cut area is not read, so it fails here.
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise CheckError(f"{path}:{number}: unreadable current limit: {line.strip()}")
            limits[current] = float(words[2])
    if not limits:
        raise CheckError(f"{path} gives no DCCURRENTDENSITY")
    return layers, kinds, limits


# Macro LEFs: size and supply pin shapes of each block
def read_macro_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        supply = properties = False
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] == "PROPERTYDEFINITIONS"
            elif properties:
                continue
            elif words[0] == "MACRO" and macro is None:
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": defaultdict(list)}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                if macro["size"] is None:
                    raise CheckError(f"{path}: macro {macro['name']} has no SIZE")
                macros[macro["name"]] = macro
                macro = None
            elif pin is None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif pin is None and words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif pin is None and words[0] == "PIN":
                pin = words[1]
                supply = False
            elif pin is not None and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif pin is not None and words[0] == "USE":
                supply = words[1] in ("POWER", "GROUND")
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and supply and words[0] == "RECT":
                values = [float(word) for word in words[1:5]]
                macro["pins"][pin].append((layer, values))
            elif pin is not None and supply and words[0] == "POLYGON":
                raise CheckError(f"{path}:{number}: supply pin {pin} of {macro['name']} has a polygon, which is not read")
    return macros


# Place a rectangle of a macro's own coordinates on the die
def place_rect(rect, size, origin, location, orient):
    width, height = size
    x, y = location
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        px += origin[0]
        py += origin[1]
        placed = {
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }
        if orient not in placed:
            raise CheckError(f"unknown orientation {orient}")
        corners.append(placed[orient])
    return (x + min(corners[0][0], corners[1][0]), y + min(corners[0][1], corners[1][1]),
            x + max(corners[0][0], corners[1][0]), y + max(corners[0][1], corners[1][1]))


def def_statements(text, section):
    match = re.search(rf"^{section}\b[^;]*;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def tokens(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").split()


# DEF: supply wires and vias of each rail, and the supply pins of placed macros
def read_def(path, macros, tech_layers):
    progress(f"reading {path}")
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    # Via definitions: cut layer, cut count and cut array size
    vias = {}
    for statement in def_statements(text, "VIAS"):
        words = tokens(statement)
        name = words[1]
        fields = " ".join(words)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", fields)
        if layers:
            cut_size = re.search(r"\+ CUTSIZE (\d+) (\d+)", fields)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", fields)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", fields)
            origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", fields)
            if not cut_size or not spacing:
                raise CheckError(f"{path}: via {name} has no CUTSIZE or CUTSPACING")
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width = (columns * int(cut_size.group(1)) + (columns - 1) * int(spacing.group(1))) / scale
            height = (rows * int(cut_size.group(2)) + (rows - 1) * int(spacing.group(2))) / scale
            shift = (int(origin.group(1)) / scale, int(origin.group(2)) / scale) if origin else (0.0, 0.0)
            vias[name] = {"cut": layers.group(2), "cuts": rows * columns,
                          "box": (shift[0] - width / 2, shift[1] - height / 2, shift[0] + width / 2, shift[1] + height / 2)}
        else:
            cuts = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fields)
            cut_rects = [cut for cut in cuts if tech_layers.get(cut[0]) == "CUT"]
            if not cut_rects:
                raise CheckError(f"{path}: via {name} has neither a via rule nor a cut")
            values = [[int(value) / scale for value in cut[1:]] for cut in cut_rects]
            vias[name] = {"cut": cut_rects[0][0], "cuts": len(cut_rects),
                          "box": (min(v[0] for v in values), min(v[1] for v in values),
                                  max(v[2] for v in values), max(v[3] for v in values))}

    # Placed macros that have supply pins
    placed = []
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[2] not in macros:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            raise CheckError(f"{path}: macro {words[1]} is not placed")
        placed.append((words[1], words[2], (int(place.group(1)) / scale, int(place.group(2)) / scale), place.group(3)))

    # Supply nets
    nets = {}
    for statement in def_statements(text, "SPECIALNETS"):
        words = tokens(statement)
        name = words[1]
        shapes = defaultdict(list)
        via_places = []
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        layer = None
        width = 0.0
        points = []
        while index < len(words):
            word = words[index]
            if word in ("+", "NEW"):
                points = []
                if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    shift = 3 if words[index + 1] == "SHIELD" else 2
                    layer, width = words[index + shift], int(words[index + shift + 1]) / scale
                    index += shift + 2
                elif word == "NEW":
                    layer, width = words[index + 1], int(words[index + 2]) / scale
                    index += 3
                elif words[index + 1] == "SHAPE":
                    index += 3
                elif words[index + 1] == "RECT":
                    values = [int(words[index + position]) / scale for position in (4, 5, 8, 9)]
                    shapes[words[index + 2]].append((tuple(values), "wire"))
                    index += 11
                elif words[index + 1] in ("POLYGON", "VIA"):
                    raise CheckError(f"{path}: net {name} has a {words[index + 1]} statement, which is not read")
                else:
                    index += 2
                    while index < len(words) and words[index] not in ("+", "NEW"):
                        index += 1
                continue
            if word == "(":
                x = points[-1][0] if words[index + 1] == "*" else int(words[index + 1]) / scale
                y = points[-1][1] if words[index + 2] == "*" else int(words[index + 2]) / scale
                close = words.index(")", index)
                if points and width > 0:
                    (x0, y0), half = points[-1], width / 2
                    if y0 == y:
                        shapes[layer].append(((min(x0, x) - half, y - half, max(x0, x) + half, y + half), "wire"))
                    elif x0 == x:
                        shapes[layer].append(((x - half, min(y0, y) - half, x + half, max(y0, y) + half), "wire"))
                    else:
                        raise CheckError(f"{path}: net {name} has a diagonal wire on {layer}")
                points.append((x, y))
                index = close + 1
                continue
            if word in vias:
                if not points:
                    raise CheckError(f"{path}: net {name} places via {word} without a point")
                via_places.append((word, points[-1]))
                index += 1
                continue
            raise CheckError(f"{path}: net {name} has an unreadable word {word}")

        # Supply pins of the cells and macros on this net
        for instance, master, location, orient in placed:
            macro = macros[master]
            for pin, rects in macro["pins"].items():
                if not any(component in ("*", instance) and pin_name == pin for component, pin_name in pins):
                    continue
                for pin_layer, rect in rects:
                    shapes[pin_layer].append((place_rect(rect, macro["size"], macro["origin"], location, orient), "pin"))
        nets[name] = {"shapes": shapes, "vias": via_places}
    return nets, vias


# Index rectangles by bins, so that a point finds the shapes around it
class ShapeIndex:
    def __init__(self, rects, kinds=None):
        self.rects = rects
        self.kinds = kinds
        self.bins = defaultdict(list)
        for number, (x0, y0, x1, y1) in enumerate(rects):
            first_column, last_column = math.floor((x0 - TOLERANCE_UM) / BIN_UM), math.floor((x1 + TOLERANCE_UM) / BIN_UM)
            first_row, last_row = math.floor((y0 - TOLERANCE_UM) / BIN_UM), math.floor((y1 + TOLERANCE_UM) / BIN_UM)
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row + 1):
                    self.bins[column, row].append(number)

    def containing(self, x, y):
        found = []
        for number in self.bins.get((math.floor(x / BIN_UM), math.floor(y / BIN_UM)), ()):
            x0, y0, x1, y1 = self.rects[number]
            if x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM:
                found.append(number)
        return found


# Metal that carries a segment: (width, kind), where the widest shape holding both ends counts
# Wires of the grid come before the pins of cells and macros, whose shapes the solver also takes in. A
# segment that leaves a shape for another one that abuts it is bound by the narrower of the two. A slanting
# segment, which runs between two nodes inside a pin, is given the narrower side of its shape.
def segment_metal(index, x0, y0, x1, y1):
    first = set(index.containing(x0, y0))
    second = set(index.containing(x1, y1))
    dx, dy = abs(x1 - x0), abs(y1 - y0)

    def across(number):
        rect = index.rects[number]
        width, height = rect[2] - rect[0], rect[3] - rect[1]
        if dx > TOLERANCE_UM and dy > TOLERANCE_UM:
            return min(width, height)
        return height if dy <= dx else width

    def widest(numbers):
        for kind in ("wire", "pin"):
            ranked = [across(number) for number in numbers if index.kinds[number] == kind]
            if ranked:
                return max(ranked), kind
        return None

    both = first & second
    if both:
        return widest(both)
    if first and second:
        return min(widest(first), widest(second))
    return None


def read_supply(path):
    # Supply voltage and worst drop as the solver's report gives them
    text = read_text(path)
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", text, re.M)
    if not supply or not worst:
        raise CheckError(f"{path} gives no supply voltage or worst drop")
    return float(supply.group(1)), float(worst.group(1))


# Worst static drop of one rail at one level: (volts, where)
def rail_drop(run, rail, supply):
    log_supply, log_drop = read_supply(os.path.join(run, "ir", f"{rail}.log"))
    path = os.path.join(run, "ir", f"{rail}.voltage.csv")
    progress(f"reading {path}")
    level = supply if rail == "VDD" else 0.0
    if abs(log_supply - level) > 1e-6:
        raise CheckError(f"{run}: {rail} was solved at {log_supply} V, not {level} V")
    worst = None
    with open(require(path), newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CheckError(f"{path} has an unknown header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise CheckError(f"{path}:{number}: unreadable line")
            drop = abs(level - number_of(row[5], path, number))
            if worst is None or drop > worst[0]:
                worst = (drop, f"{row[0]}/{row[1]} ({row[3]}, {row[4]})")
    if worst is None:
        raise CheckError(f"{path} holds no pin")
    # The solver's own worst can lie on a grid node between pins.
    if log_drop > worst[0]:
        worst = (log_drop, f"a grid node of {rail}")
    return worst


# Current density of every segment and via of one rail at one level
def rail_density(run, rail, layout, tech, limits):
    layers, kinds = tech
    def_path, nets, vias = layout
    if rail not in nets:
        raise CheckError(f"{def_path} has no special net {rail}")
    net = nets[rail]
    indexes = {layer: ShapeIndex([shape[0] for shape in shapes], [shape[1] for shape in shapes])
               for layer, shapes in net["shapes"].items()}
    via_index = defaultdict(list)
    for name, (x, y) in net["vias"]:
        via = vias.get(name)
        if via is None:
            raise CheckError(f"{def_path}: via {name} of {rail} is not defined")
        box = via["box"]
        via_index[via["cut"]].append(((x + box[0], y + box[1], x + box[2], y + box[3]), via["cuts"], (x, y)))
    via_shapes = {cut: ShapeIndex([entry[0] for entry in entries]) for cut, entries in via_index.items()}

    path = os.path.join(run, "ir", f"{rail}.current.csv")
    progress(f"reading {path}")
    worst = {}
    unmatched = []
    with open(require(path), newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                      "Node1 Y location", "Current"]:
            raise CheckError(f"{path} has an unknown header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise CheckError(f"{path}:{number}: unreadable line")
            layer0, layer1 = row[0], row[3]
            x0, y0, x1, y1, amperes = (number_of(row[column], path, number) for column in (1, 2, 4, 5, 6))
            milliamps = abs(amperes) * 1000.0
            if layer0 not in layers or layer1 not in layers:
                raise CheckError(f"{path}:{number}: unknown layer")
            if layer0 == layer1:
                index = indexes.get(layer0)
                metal = segment_metal(index, x0, y0, x1, y1) if index else None
                if metal is None or metal[0] <= 0:
                    unmatched.append(f"{layer0} ({x0}, {y0}) to ({x1}, {y1})")
                    continue
                layer, density, kind = layer0, milliamps / metal[0], metal[1]
            else:
                low, high = sorted((layers.index(layer0), layers.index(layer1)))
                cuts = [name for name in layers[low + 1:high] if kinds.get(name) == "CUT"]
                if high - low != 2 or len(cuts) != 1:
                    raise CheckError(f"{path}:{number}: {layer0} and {layer1} are not joined by one cut layer")
                layer = cuts[0]
                # The solver joins the nearest nodes of the two layers, so the via lies at one of them or where
                # the lines through them cross.
                points = ((x0, y0), (x1, y1), (x0, y1), (x1, y0))
                candidates = set()
                index = via_shapes.get(layer)
                if index:
                    for point in points:
                        candidates.update(index.containing(*point))
                if not candidates:
                    unmatched.append(f"{layer0} to {layer1} at ({x0}, {y0})")
                    continue
                entries = via_index[layer]
                chosen = min(candidates, key=lambda number: min(math.dist(entries[number][2], point) for point in points))
                density, kind = milliamps / entries[chosen][1], "via"
            if layer not in limits:
                raise CheckError(f"{layer} carries current and the technology LEF gives it no limit")
            use = density / limits[layer]
            entry = worst.setdefault((layer, kind), {"count": 0, "use": -1.0})
            entry["count"] += 1
            if use > entry["use"]:
                entry.update(use=use, density=density, milliamps=milliamps, where=f"({x0:.2f}, {y0:.2f})")
    if not worst:
        raise CheckError(f"{path} holds no segment")
    return worst, unmatched


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the lane and top together, and current density of the supply grids")
    parser.add_argument("--lane", required=True, help="the lane's sign-off run folder")
    parser.add_argument("--top", required=True, help="the top's sign-off run folder")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--lef", action="append", default=[], help="a LEF of the macros; repeat for each file")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--drop-pct", type=float, default=3.0, help="limit on the drop of lane and top together")
    arguments = parser.parse_args()

    failures = []
    try:
        layers, kinds, limits = read_tech_lef(arguments.tech_lef)
        macros = read_macro_lefs(arguments.lef)
        progress(f"limits from {arguments.tech_lef}: " + ", ".join(f"{layer} {value}" for layer, value in limits.items()))

        # Every rail that a level solved must be one that this check reads
        for run in (arguments.lane, arguments.top):
            folder = os.path.join(run, "ir")
            if not os.path.isdir(folder):
                raise CheckError(f"{folder} is missing")
            solved = sorted(name[:-len(".current.csv")] for name in os.listdir(folder) if name.endswith(".current.csv"))
            if solved != sorted(RAILS):
                raise CheckError(f"{folder} holds rails {solved}, where this check reads {list(RAILS)}")

        # Drop of lane and top on each rail
        limit_v = arguments.supply * arguments.drop_pct / 100.0
        drops = []
        for rail in RAILS:
            lane = rail_drop(arguments.lane, rail, arguments.supply)
            top = rail_drop(arguments.top, rail, arguments.supply)
            drops.append((rail, lane, top))

        # Current density of each level's grid
        densities = []
        for level, run in (("lane", arguments.lane), ("top", arguments.top)):
            def_path = os.path.join(run, "layout", "final.def")
            layout = (def_path, *read_def(def_path, macros, kinds))
            for rail in RAILS:
                worst, unmatched = rail_density(run, rail, layout, (layers, kinds), limits)
                densities.append((level, rail, worst, unmatched))
    except (CheckError, ValueError, OSError) as error:
        print(f"power check: FAIL, {error}")
        return 1

    print()
    print(f"{'rail':<5} {'lane_mV':>8} {'top_mV':>8} {'total_mV':>9} {'total_%':>8} {'limit_%':>8}  worst in lane / at top")
    for rail, lane, top in drops:
        total = lane[0] + top[0]
        print(f"{rail:<5} {lane[0] * 1000:8.3f} {top[0] * 1000:8.3f} {total * 1000:9.3f} "
              f"{100 * total / arguments.supply:8.3f} {arguments.drop_pct:8.2f}  {lane[1]} / {top[1]}")
        if total > limit_v:
            failures.append(f"{rail} drops {total * 1000:.2f} mV in lane and top, over {limit_v * 1000:.1f} mV")

    print()
    print(f"{'level':<5} {'rail':<4} {'layer':<10} {'kind':<4} {'segments':>8} {'worst':>9} {'limit':>6} {'unit':<8} {'use_%':>7}  where")
    for level, rail, worst, unmatched in densities:
        for layer, kind in sorted(worst, key=lambda key: (layers.index(key[0]), key[1])):
            entry = worst[layer, kind]
            unit = "mA/cut" if kind == "via" else "mA/um"
            print(f"{level:<5} {rail:<4} {layer:<10} {kind:<4} {entry['count']:8d} {entry['density']:9.4f} "
                  f"{limits[layer]:6.2f} {unit:<8} {100 * entry['use']:7.2f}  {entry['where']}")
            if entry["use"] > 1.0:
                failures.append(f"{level} {rail} {layer} {kind} at {entry['where']} carries {100 * entry['use']:.0f}% of its limit")
        if unmatched:
            print(f"{level:<5} {rail:<4} {len(unmatched)} segments on no shape of the layout, first {unmatched[0]}")
            failures.append(f"{level} {rail} has {len(unmatched)} segments whose metal is not found")

    print()
    if failures:
        print(f"power check: FAIL, {'; '.join(failures)}")
        return 1
    print(f"power check: PASS, lane and top drop within {arguments.drop_pct}% of {arguments.supply} V on "
          f"{' and '.join(RAILS)}, and every supply segment and via within its current limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
