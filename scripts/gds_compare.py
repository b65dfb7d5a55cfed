# Comparison of a GDS with its reference release

import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import pya

# Conductor layers, which a change in metal may touch. Every datatype that the layout tool's layer map writes
# for one of them counts as that layer (drawing, pin, obstruction, fill and pin text); any other datatype on
# the same layer number, such as the kit's resistor and no-fill markers, is held like the base layers.
CONDUCTORS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
              "TopMetal1", "TopVia2", "TopMetal2"]
HELD = "Metal5 Via4 TopVia1 TopMetal1 TopVia2 TopMetal2"
EXAMPLES = 5
THREADS = 4
TILE = 200.0

started = time.time()


def say(text):
    print(f"gds compare: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


gds_file = globals().get("gds")
reference_file = globals().get("reference")
tech_file = globals().get("tech")
report_file = globals().get("report")
held_names = globals().get("held", HELD).split()
for name, value in (("gds", gds_file), ("reference", reference_file), ("tech", tech_file)):
    if not value:
        fail(f"no {name} given")
for path in (gds_file, reference_file, tech_file):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# Layer map and layer names of the kit, from the files that the technology names
tech_root = ElementTree.parse(tech_file).getroot()
tech_dir = os.path.dirname(os.path.abspath(tech_file))
map_file = os.path.join(tech_dir, tech_root.findtext("reader-options/lefdef/map-file", "").strip())
properties_file = os.path.join(tech_dir, tech_root.findtext("layer-properties_file", "").strip())
for path in (map_file, properties_file):
    if not os.path.isfile(path):
        fail(f"{tech_file} names no layer map and layer properties that exist ({path})")

conductor = {}
with open(map_file) as handle:
    for line in handle:
        words = line.split()
        if len(words) < 4 or words[0].startswith("#"):
            continue
        name = words[1].split("/")[0] if words[0] == "NAME" else words[0]
        if name in CONDUCTORS:
            conductor[(int(words[-2]), int(words[-1]))] = name
missing = [name for name in CONDUCTORS if name not in conductor.values()]
if missing:
    fail(f"{map_file} gives no numbers for {', '.join(missing)}")
unknown = [name for name in held_names if name not in CONDUCTORS]
if unknown:
    fail(f"held layers {', '.join(unknown)} are not conductor layers")

layer_names = {}
for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
    source = entry.findtext("source", "")
    if "/" in source and entry.findtext("name"):
        number, datatype = source.split("@")[0].split("/")
        if number.isdigit() and datatype.isdigit():
            layer_names.setdefault((int(number), int(datatype)), entry.findtext("name"))
say(f"layer map {map_file}, {len(conductor)} conductor layers and datatypes; held: {' '.join(held_names)}")


def layer_class(key):
    if key not in conductor:
        return "base"
    return "held" if conductor[key] in held_names else "metal"


def layer_label(key):
    return f"{layer_names.get(key, '?')} {key[0]}/{key[1]}"


# Both layouts
def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:EXAMPLES])}), where one is due")
    say(f"read {path}: top {tops[0].name}, {layout.cells()} cells, {tops[0].child_instances()} instances in the "
        f"top, {len(layout.layer_indexes())} layers ({time.time() - started:.1f} s)")
    return layout


reference = read(reference_file)
revised = read(gds_file)
layouts = {"reference": reference, "gds": revised}
if reference.dbu != revised.dbu:
    fail(f"database units differ: {reference.dbu} um in the reference, {revised.dbu} um here")
if reference.top_cell().name != revised.top_cell().name:
    fail(f"top cells differ: {reference.top_cell().name} in the reference, {revised.top_cell().name} here")
layer_keys = sorted({(info.layer, info.datatype) for layout in layouts.values()
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
if not layer_keys:
    fail("neither layout has a layer")


def layer_index(layout, key):
    return layout.find_layer(pya.LayerInfo(*key))


# Split the cells: a wiring cell has shapes on conductor layers alone, through its whole hierarchy (the router's
# vias), and its instances in the top count as the top's wires. Every other cell that the top places, and all
# below it, is the cell library. A wiring cell that the library also calls belongs to both.
def split_cells(layout):
    base_indexes = [index for index in layout.layer_indexes()
                    if layer_class((layout.get_info(index).layer, layout.get_info(index).datatype)) == "base"]
    conductor_only = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        own = all(cell.shapes(layer).is_empty() for layer in base_indexes)
        conductor_only[index] = own and all(conductor_only[child] for child in cell.each_child_cell())
    top = layout.top_cell()
    placed = {child for child in top.each_child_cell() if not conductor_only[child]}
    library = set(placed)
    for child in placed:
        library.update(layout.cell(child).called_cells())
    wiring = {child for child in top.each_child_cell() if conductor_only[child]}
    for child in list(wiring):
        wiring.update(layout.cell(child).called_cells())
    return placed, library, wiring


def instance_key(layout, instance):
    array = instance.cell_inst
    trans = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    if array.is_regular_array():
        return (layout.cell(array.cell_index).name, trans, str(array.a), str(array.b), array.na, array.nb)
    return (layout.cell(array.cell_index).name, trans)


cells = {}
for side, layout in layouts.items():
    placed_cells, library, wiring = split_cells(layout)
    cells[side] = {"placed": {layout.cell(index).name: index for index in placed_cells},
                   "library": {layout.cell(index).name: index for index in library},
                   "wiring": {layout.cell(index).name: index for index in wiring}}
    say(f"{side}: {len(library)} library cells, {len(wiring)} wiring cells "
        f"({' '.join(sorted(cells[side]['wiring']))})")

reasons = Counter()


def fault(text, reason):
    say(f"fault: {text}")
    reasons[reason] += 1


# Cell library: same names, and in each cell the same child instances and the same merged geometry and texts
# on every layer, by a digest of the sorted canonical polygons and texts
def cell_digests(layout, index):
    cell = layout.cell(index)
    digests = {}
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        if shapes.is_empty():
            continue
        info = layout.get_info(layer)
        polygons = sorted(str(polygon) for polygon in pya.Region(shapes).merged().each())
        texts = sorted(f"{text.string}@{text.trans}" for text in pya.Texts(shapes).each())
        digest = hashlib.sha256("\n".join(polygons + ["texts"] + texts).encode()).hexdigest()
        digests[(info.layer, info.datatype)] = (shapes.size(), digest)
    return digests


def child_instances(layout, index):
    return Counter(instance_key(layout, instance) for instance in layout.cell(index).each_inst())


library_counts = {side: Counter() for side in layouts}
library_differs = {key: [] for key in layer_keys}
only = {side: sorted(set(cells[side]["library"]) - set(cells[other]["library"]))
        for side, other in (("reference", "gds"), ("gds", "reference"))}
for side, names in only.items():
    if names:
        fault(f"cells: {len(names)} library cells only in the {side}, such as {', '.join(names[:EXAMPLES])}",
              "library cells differ")
common = sorted(set(cells["reference"]["library"]) & set(cells["gds"]["library"]))
children_differ = []
for name in common:
    digests = {}
    for side, layout in layouts.items():
        index = cells[side]["library"][name]
        digests[side] = cell_digests(layout, index)
        for key, (count, _) in digests[side].items():
            library_counts[side][key] += count
    for key in set(digests["reference"]) | set(digests["gds"]):
        if digests["reference"].get(key, (0, None))[1] != digests["gds"].get(key, (0, None))[1]:
            library_differs[key].append(name)
    if child_instances(reference, cells["reference"]["library"][name]) != \
            child_instances(revised, cells["gds"]["library"][name]):
        children_differ.append(name)
for names in only.values():
    for name in names:
        side = "reference" if name in cells["reference"]["library"] else "gds"
        for key, (count, _) in cell_digests(layouts[side], cells[side]["library"][name]).items():
            library_counts[side][key] += count
if children_differ:
    fault(f"cells: the child instances of {len(children_differ)} library cells differ, such as "
          f"{', '.join(children_differ[:EXAMPLES])}", "library cells differ")
for key, names in library_differs.items():
    if names:
        fault(f"cells: {len(names)} library cells differ on {layer_label(key)}, such as "
              f"{', '.join(names[:EXAMPLES])}", "library cells differ")
say(f"cell library: {len(common)} cells compared ({time.time() - started:.1f} s)")

# Instances in the top: those of library cells as a multiset of cell name and transformation, and those of
# wiring cells by cell, for the layer comparison below
placed = {}
wiring_instances = {}
for side, layout in layouts.items():
    placed[side] = Counter()
    wiring_instances[side] = {}
    for instance in layout.top_cell().each_inst():
        name = layout.cell(instance.cell_index).name
        if name in cells[side]["placed"]:
            placed[side][instance_key(layout, instance)] += 1
        else:
            wiring_instances[side].setdefault(name, Counter())[instance_key(layout, instance)] += 1
    say(f"{side}: {sum(placed[side].values())} placed instances of library cells, "
        f"{sum(sum(counter.values()) for counter in wiring_instances[side].values())} of wiring cells")
# A placed instance that differs changes every layer that its cell draws
instance_layers = Counter()
for side, other in (("reference", "gds"), ("gds", "reference")):
    extra = placed[side] - placed[other]
    if not extra:
        continue
    layout = layouts[side]
    drawn = set()
    for key, count in extra.items():
        cell = layout.cell(cells[side]["placed"][key[0]])
        for index in layout.layer_indexes():
            if not cell.begin_shapes_rec(index).at_end():
                info = layout.get_info(index)
                drawn.add((info.layer, info.datatype))
                instance_layers[(info.layer, info.datatype)] += count
    examples = "; ".join(" ".join(str(part) for part in key) for key in sorted(extra)[:EXAMPLES])
    fault(f"instances: {sum(extra.values())} placed instances only in the {side}, such as {examples}, drawing "
          f"{', '.join(layer_label(key) for key in sorted(drawn))}", "placed instances differ")
say(f"instances compared ({time.time() - started:.1f} s)")


# Top cell layer by layer: its own shapes with the wiring cells flattened in. A layer whose own shapes, wiring
# instances and wiring cells all match is the same; any other is compared by XOR of the flattened polygons in
# tiles on four threads, and by its texts as a sorted list.
def shape_text(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_text():
        return f"text {shape.text}"
    return f"other {shape}"


GEOMETRY = pya.Shapes.SBoxes | pya.Shapes.SPaths | pya.Shapes.SPolygons


def flat_iterator(layout, side, cell, index, flags):
    iterator = cell.begin_shapes_rec(index)
    iterator.unselect_cells(list(cells[side]["placed"].values()))
    iterator.shape_flags = flags
    return iterator


top_own = {}
wiring_layers = {}
for side, layout in layouts.items():
    top = layout.top_cell()
    top_own[side] = {}
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        if not shapes.is_empty():
            info = layout.get_info(index)
            digest = hashlib.sha256("\n".join(sorted(shape_text(shape) for shape in shapes.each())).encode())
            top_own[side][(info.layer, info.datatype)] = (
                sum(1 for _ in shapes.each(GEOMETRY)), sum(1 for _ in shapes.each(pya.Shapes.STexts)),
                digest.hexdigest())
    wiring_layers[side] = {}
    for name, index in cells[side]["wiring"].items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            region = pya.Region(cell.begin_shapes_rec(layer))
            texts = sorted(str(text) for text in pya.Texts(cell.begin_shapes_rec(layer)).each())
            if region.is_empty() and not texts:
                continue
            info = layout.get_info(layer)
            polygons = sorted(str(polygon) for polygon in region.merged().each())
            digest = hashlib.sha256("\n".join(polygons + ["texts"] + texts).encode()).hexdigest()
            count = pya.Region(flat_iterator(layout, side, cell, layer, GEOMETRY)).count()
            wiring_layers[side][(name, info.layer, info.datatype)] = (count, len(texts), digest)
say(f"top: own shapes and wiring instances read ({time.time() - started:.1f} s)")

wiring_names = sorted(set(cells["reference"]["wiring"]) | set(cells["gds"]["wiring"]))
for side, other in (("reference", "gds"), ("gds", "reference")):
    extra = sorted(set(cells[side]["wiring"]) - set(cells[other]["wiring"]))
    if extra:
        say(f"wiring cells only in the {side}: {', '.join(extra)}")
moved = [name for name in wiring_names if wiring_instances["reference"].get(name) != wiring_instances["gds"].get(name)]
if moved:
    say(f"wiring instances differ for {len(moved)} wiring cells, such as {', '.join(moved[:EXAMPLES])}")


def top_count(side, key, field):
    count = top_own[side].get(key, (0, 0, None))[field]
    for name, instances in wiring_instances[side].items():
        count += sum(instances.values()) * wiring_layers[side].get((name,) + key, (0, 0, None))[field]
    return count


def top_matches(key):
    if top_own["reference"].get(key, (0, 0, None))[2] != top_own["gds"].get(key, (0, 0, None))[2]:
        return False
    for name in wiring_names:
        drawn = [wiring_layers[side].get((name,) + key) for side in layouts]
        if drawn == [None, None]:
            continue
        if drawn[0] != drawn[1] or wiring_instances["reference"].get(name) != wiring_instances["gds"].get(name):
            return False
    return True


def top_xor(key):
    indexes = {side: layer_index(layout, key) for side, layout in layouts.items()}
    result = pya.Region()
    texts = {}
    processor = pya.TilingProcessor()
    for side, layout in layouts.items():
        if indexes[side] is None:
            processor.input(side, pya.Region())
            texts[side] = Counter()
            continue
        top = layout.top_cell()
        processor.input(side, flat_iterator(layout, side, top, indexes[side], GEOMETRY))
        texts[side] = Counter(str(text) for text in pya.Texts(
            flat_iterator(layout, side, top, indexes[side], pya.Shapes.STexts)).each())
    processor.dbu = reference.dbu
    processor.tile_size(TILE, TILE)
    processor.threads = THREADS
    processor.output("difference", result)
    processor.queue("_output(difference, _tile ? (reference ^ gds) & _tile : reference ^ gds)")
    processor.execute(f"XOR of {layer_label(key)}")
    text_changes = sum((texts["reference"] - texts["gds"]).values()) + sum((texts["gds"] - texts["reference"]).values())
    return result.merged(), text_changes


rows = []
differing = []
for key in layer_keys:
    layer_started = time.time()
    if top_matches(key):
        xor, text_changes, method = pya.Region(), 0, "match"
    else:
        xor, text_changes = top_xor(key)
        method = "xor"
    library_names = library_differs[key]
    differs = not xor.is_empty() or text_changes > 0 or bool(library_names) or instance_layers[key] > 0
    row = {
        "layer": layer_names.get(key, "?"), "number": key[0], "datatype": key[1], "class": layer_class(key),
        "top_reference": top_count("reference", key, 0), "top_gds": top_count("gds", key, 0),
        "texts_reference": top_count("reference", key, 1), "texts_gds": top_count("gds", key, 1), "top_method": method,
        "xor_polygons": xor.count(), "xor_area_um2": round(xor.area() * reference.dbu ** 2, 6),
        "text_changes": text_changes,
        "library_reference": library_counts["reference"][key], "library_gds": library_counts["gds"][key],
        "library_cells_differ": len(library_names), "instances_differ": instance_layers[key],
        "verdict": "differs" if differs else "same",
    }
    rows.append(row)
    if differs:
        differing.append(key)
    say(f"{layer_label(key):<26} {row['class']:<5}  top {row['top_reference']:>6}/{row['top_gds']:<6} shapes "
        f"{row['texts_reference']:>3}/{row['texts_gds']:<3} texts  {method} {row['xor_polygons']} polygons "
        f"{row['xor_area_um2']:.4f} um2 {text_changes} texts  library {row['library_reference']:>6}/"
        f"{row['library_gds']:<6} shapes {len(library_names)} cells  {instance_layers[key]} instances  "
        f"{row['verdict']} ({time.time() - layer_started:.1f} s)")
say(f"top compared layer by layer ({time.time() - started:.1f} s)")

if report_file:
    with open(report_file, "w") as handle:
        handle.write(",".join(rows[0].keys()) + "\n")
        for row in rows:
            handle.write(",".join(str(value) for value in row.values()) + "\n")
    say(f"report {report_file}")

# Verdict
changed = ", ".join(layer_label(key) for key in differing) or "none"
say(f"layers that differ: {changed}")
summary = []
for kind in ("base", "held"):
    keys = [key for key in differing if layer_class(key) == kind]
    if keys:
        summary.append(f"{kind} layers differ: {', '.join(layer_label(key) for key in keys)}")
summary += sorted(reasons)
if summary:
    say(f"FAIL {'; '.join(summary)} ({time.time() - started:.1f} s)")
    sys.exit(1)
say(f"PASS, {'only ' + changed if differing else 'no layer'} differs; the cell library, the placed instances "
    f"and every base and held layer match the reference ({time.time() - started:.1f} s)")
