"""DEF routing of signal nets: read, take apart, prune and write back

A net's routing is kept as items, one for each wire segment, via and patch, in the order and text that the
layout tool wrote them. Shapes come from the technology LEF (layer widths, via definitions) and the DEF's own
via definitions, in database units.
"""

import re

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


class Technology:
    """Layer widths and via shapes of the technology LEF and a DEF's VIAS section"""

    def __init__(self, lef_path, def_path=None, units=1000):
        self.units = units
        self.widths = {}
        self.vias = {}
        text = open(lef_path).read()
        for match in re.finditer(r"\nLAYER\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            width = re.search(r"\n\s*WIDTH\s+([0-9.]+)\s*;", match.group(2))
            if width and match.group(1) in METALS:
                self.widths[match.group(1)] = round(float(width.group(1)) * units)
        for match in re.finditer(r"\nVIA\s+(\S+)[^\n]*\n(.*?)\n\s*END\s+\1", text, re.S | re.I):
            boxes = []
            layer = None
            for line in match.group(2).splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer:
                    x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
                    boxes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            self.vias[match.group(1)] = boxes
        if def_path:
            self.read_def_vias(def_path)

    def read_def_vias(self, def_path):
        with open(def_path) as handle:
            inside = False
            statement = ""
            for line in handle:
                if line.startswith("VIAS "):
                    inside = True
                    continue
                if line.startswith("END VIAS"):
                    break
                if not inside:
                    continue
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                self.add_def_via(statement)
                statement = ""

    def add_def_via(self, statement):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        name = words[1]
        if "+ VIARULE" in statement or "VIARULE" in words:
            self.vias[name] = via_from_rule(words, self.units)
            return
        boxes = []
        for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            layer, x0, y0, x1, y1 = match.group(1), *(int(value) for value in match.groups()[1:])
            boxes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        self.vias[name] = boxes

    def width(self, layer):
        return self.widths[layer]

    def via_layers(self, name):
        """Return the via's bottom and top metal"""
        layers = [box[0] for box in self.vias[name] if box[0] in METALS]
        order = sorted(set(layers), key=METALS.index)
        return order[0], order[-1]


def via_from_rule(words, units):
    """Shapes of a DEF via given by a via rule: cut size, spacing, enclosures, rows and columns"""
    values = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            if key == "LAYERS":
                values[key] = words[index + 2:index + 5]
                index += 5
                continue
            if key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                values[key] = [int(value) for value in words[index + 2:index + 4]]
                index += 4
                continue
            if key == "ENCLOSURE":
                values[key] = [int(value) for value in words[index + 2:index + 6]]
                index += 6
                continue
            if key == "OFFSET":
                values[key] = [int(value) for value in words[index + 2:index + 6]]
                index += 6
                continue
        index += 1
    bottom, cut, top = values["LAYERS"]
    width, height = values["CUTSIZE"]
    space_x, space_y = values["CUTSPACING"]
    rows, columns = values.get("ROWCOL", [1, 1])
    bottom_x, bottom_y, top_x, top_y = values["ENCLOSURE"]
    origin_x, origin_y = values.get("ORIGIN", [0, 0])
    offset = values.get("OFFSET", [0, 0, 0, 0])
    array_x = columns * width + (columns - 1) * space_x
    array_y = rows * height + (rows - 1) * space_y
    x0 = origin_x - array_x // 2
    y0 = origin_y - array_y // 2
    boxes = []
    for row in range(rows):
        for column in range(columns):
            cx = x0 + column * (width + space_x)
            cy = y0 + row * (height + space_y)
            boxes.append((cut, cx, cy, cx + width, cy + height))
    boxes.append((bottom, x0 - bottom_x + offset[0], y0 - bottom_y + offset[1], x0 + array_x + bottom_x + offset[0],
                  y0 + array_y + bottom_y + offset[1]))
    boxes.append((top, x0 - top_x + offset[2], y0 - top_y + offset[3], x0 + array_x + top_x + offset[2],
                  y0 + array_y + top_y + offset[3]))
    return boxes


class Item:
    """One segment, via or patch of a net's routing"""

    def __init__(self, kind, layer, points=None, via=None, rect=None, taper=False):
        self.kind = kind
        self.taper = taper
        self.layer = layer
        self.points = points or []
        self.via = via
        self.rect = rect

    def shapes(self, technology):
        """Return the item's shapes as (layer, x0, y0, x1, y1)"""
        if self.kind == "seg":
            (x0, y0), (x1, y1) = self.points
            half = technology.width(self.layer) // 2
            return [(self.layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)]
        if self.kind == "via":
            x, y = self.points[0]
            return [(layer, x + bx0, y + by0, x + bx1, y + by1) for layer, bx0, by0, bx1, by1 in technology.vias[self.via]]
        x, y = self.points[0]
        dx0, dy0, dx1, dy1 = self.rect
        return [(self.layer, x + dx0, y + dy0, x + dx1, y + dy1)]

    def write(self):
        layer = self.layer + (" TAPER" if self.taper else "")
        if self.kind == "seg":
            (x0, y0), (x1, y1) = self.points
            second = "( %s %s )" % ("*" if x1 == x0 else x1, "*" if y1 == y0 else y1)
            return "%s ( %d %d ) %s" % (layer, x0, y0, second)
        if self.kind == "via":
            x, y = self.points[0]
            return "%s ( %d %d ) %s" % (layer, x, y, self.via)
        x, y = self.points[0]
        return "%s ( %d %d ) RECT ( %d %d %d %d )" % (layer, x, y, *self.rect)


def parse_routing(text, technology):
    """Split a net's '+ ROUTED ... NEW ...' text into items"""
    items = []
    body = text.strip()
    if body.startswith("+ ROUTED"):
        body = body[len("+ ROUTED"):]
    for path in re.split(r"\bNEW\b", body):
        words = path.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        index = 1
        last = None
        taper = len(words) > 1 and words[1] == "TAPER"
        if taper:
            index = 2
        while index < len(words):
            word = words[index]
            if word == "(":
                x, y = words[index + 1], words[index + 2]
                close = words.index(")", index)
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                point = (x, y)
                if last is not None and point != last:
                    items.append(Item("seg", layer, [last, point], taper=taper))
                last = point
                index = close + 1
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                items.append(Item("rect", layer, [last], rect=tuple(values), taper=taper))
                index += 7
            elif word in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
                raise ValueError("routing keyword %s is not handled: %s" % (word, path.strip()))
            else:
                items.append(Item("via", layer, [last], via=word, taper=taper))
                bottom, top = technology.via_layers(word)
                layer = top if layer == bottom else bottom
                index += 1
    return items


def write_routing(items, indent="      "):
    if not items:
        return ""
    lines = [indent + "+ ROUTED " + items[0].write()]
    lines += [indent + "NEW " + item.write() for item in items[1:]]
    return "\n".join(lines)


class Design:
    """A DEF's text with its components and signal nets taken apart"""

    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.components = {}
        self.nets = {}
        self.order = []
        section = None
        statement = []
        start = 0
        for number, line in enumerate(self.lines):
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                self.nets_start = number
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                if line.startswith("END NETS"):
                    self.nets_end = number
                section = None
                continue
            if section is None:
                continue
            if not statement:
                start = number
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "\n".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text, re.S)
                if match:
                    self.components[match.group(1)] = (match.group(2), int(match.group(4)), int(match.group(5)),
                                                       match.group(6))
            else:
                self.add_net(text, start, number)

    def add_net(self, text, start, end):
        match = re.match(r"\s*- (\S+)", text)
        name = match.group(1)
        routed = text.find("+ ROUTED")
        head = text if routed < 0 else text[:routed]
        routing = "" if routed < 0 else text[routed:].rstrip().rstrip(";").rstrip()
        pins = re.findall(r"\( (\S+) (\S+) \)", head[match.end():].split("+")[0])
        options = head[match.end():]
        options = options[options.find("+"):] if "+" in options else ""
        options = options.strip().rstrip(";").rstrip()
        self.nets[name] = {"pins": pins, "routing": routing, "options": options.strip(), "lines": (start, end)}
        self.order.append(name)

    def items(self, name, technology):
        return parse_routing(self.nets[name]["routing"], technology)

    def write(self, path, changes, new_nets=()):
        """Write the DEF with nets replaced: changes maps a name to (pins, options, items); new_nets adds nets"""
        out = []
        skip_until = -1
        starts = {self.nets[name]["lines"][0]: name for name in changes if name in self.nets}
        number = 0
        count = None
        while number < len(self.lines):
            line = self.lines[number]
            if line.startswith("NETS "):
                count = int(line.split()[1]) + len(new_nets)
                out.append("NETS %d ;" % count)
                number += 1
                continue
            if number in starts:
                name = starts[number]
                out.append(net_text(name, *changes[name]))
                number = self.nets[name]["lines"][1] + 1
                continue
            if line.startswith("END NETS"):
                for name in new_nets:
                    out.append(net_text(name, *changes[name]))
            out.append(line)
            number += 1
        with open(path, "w") as handle:
            handle.write("\n".join(out))


def net_text(name, pins, options, items):
    head = "    - %s" % name
    for inst, pin in pins:
        head += " ( %s %s )" % (inst, pin)
    text = head
    if options:
        text += " " + options
    routing = write_routing(items)
    if routing:
        text += "\n" + routing
    return text + " ;"


def touches(a, b):
    """Whether two boxes on one layer overlap or abut"""
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def connected(first, second, technology):
    for a in first.shapes(technology):
        for b in second.shapes(technology):
            if touches(a, b):
                return True
    return False


def prune(items, terminals, lost, technology):
    """Take out the wire that led only to pins the net lost, and the patches left alone

    terminals and lost list pin shapes as (layer, x0, y0, x1, y1): the pins that the net keeps, and those that
    it lost. Items are taken out from the lost pins inwards, one at a time, wherever every kept pin that the wire
    reached stays reached and all of them stay joined. Items on a kept pin stay, as the router drew its access.
    """
    count = len(items)
    neighbours = [set() for _ in range(count)]
    for i in range(count):
        for j in range(i + 1, count):
            if connected(items[i], items[j], technology):
                neighbours[i].add(j)
                neighbours[j].add(i)
    wires = [i for i in range(count) if items[i].kind != "rect"]

    def touching(pin):
        return {i for i in wires if any(touches(shape, pin) for shape in items[i].shapes(technology))}

    reached = [group for group in (touching(pin) for pin in terminals) if group]
    on_pins = set().union(*reached) if reached else set()
    alive = set(wires)

    def joined(alive):
        if any(not (group & alive) for group in reached):
            return False
        if len(reached) < 2:
            return True
        start = next(iter(reached[0] & alive))
        seen = {start}
        stack = [start]
        while stack:
            i = stack.pop()
            for j in neighbours[i]:
                if j in alive and j not in seen:
                    seen.add(j)
                    stack.append(j)
        return all(group & seen for group in reached)

    front = set().union(*(touching(pin) for pin in lost)) if lost else set()
    removed = set()
    changed = True
    while changed:
        changed = False
        for i in sorted(front - removed - on_pins):
            trial = alive - {i}
            if joined(trial):
                alive = trial
                removed.add(i)
                front |= {j for j in neighbours[i] if items[j].kind != "rect"}
                changed = True
    kept = []
    for i in range(count):
        if items[i].kind == "rect":
            if any(j in alive for j in neighbours[i]):
                kept.append(items[i])
        elif i in alive:
            kept.append(items[i])
    return kept
