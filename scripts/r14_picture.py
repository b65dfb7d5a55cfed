# Picture of release 1.4's change: the metal that differs from release 1.3, the spares used and the revision bits

import csv
import re

import pya

gds_path = gds  # noqa: F821, set by -rd
reference_path = reference  # noqa: F821
png_path = png  # noqa: F821
layers_path = lyp  # noqa: F821
def_path = def_file  # noqa: F821
mapping_path = mapping  # noqa: F821
table_path = table  # noqa: F821
flipped = [int(bit) for bit in flip.split()]  # noqa: F821
width = int(picture_width)  # noqa: F821
units = 1000.0

# Places of the spares used, from the mapping and the DEF
used = set()
for line in open(mapping_path):
    if line.startswith("#") or line.startswith("name,"):
        continue
    name, value = line.strip().split(",", 1)
    if re.match(r"[GMF]\d+$", name):
        used.add(value)
places = {}
inside = False
pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
for line in open(def_path):
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        match = pattern.match(line)
        if match and (match.group(1) in used or "u_revision" in match.group(1)):
            places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
missing = used - set(places)
if missing:
    raise SystemExit(f"r14 picture: {len(missing)} spares not placed in {def_path}: {sorted(missing)[:5]}")
with open(table_path) as handle:
    bits = list(csv.DictReader(handle))

# Load both layouts
view = pya.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(layers_path)
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell
reference_layout = pya.Layout()
reference_layout.read(reference_path)
reference_top = reference_layout.top_cell()


def cell_box(master, x, y):
    cell = layout.cell(master)
    if cell is None:
        raise SystemExit(f"r14 picture: no cell {master} in {gds_path}")
    size = cell.dbbox()
    return pya.DBox(x / units, y / units, x / units + size.width(), y / units + size.height())


# Mark the spares used and the revision pairs on layers of their own
spare_marks = layout.layer(pya.LayerInfo(1000, 0, "spares used"))
revision_marks = layout.layer(pya.LayerInfo(1001, 0, "revision bits changed"))
boxes = []
for name, (master, x, y) in places.items():
    box = cell_box(master, x, y)
    if name in used:
        top.shapes(spare_marks).insert(box)
        boxes.append(box)
for row in bits:
    if int(row["bit"]) in flipped:
        pair = [cell_box(*places[name]) for name in (row["selected"], row["other"])]
        top.shapes(revision_marks).insert((pair[0] + pair[1]).enlarged(pya.DVector(0.5, 0.5)))
        boxes.append(pair[0] + pair[1])
area = boxes[0]
for box in boxes[1:]:
    area = area + box
area = area.enlarged(pya.DVector(25.0, 25.0))

# Mark the metal that differs from release 1.3 in the area (SG13G2 Metal1 to Metal4: 8/0, 10/0, 30/0, 50/0)
changed_marks = layout.layer(pya.LayerInfo(1002, 0, "changed metal"))
search = area.to_itype(layout.dbu)
changed_area = 0.0
for number in (8, 10, 30, 50):
    here = pya.Region(top.begin_shapes_rec_touching(layout.layer(number, 0), search)) & pya.Region(search)
    there = pya.Region(reference_top.begin_shapes_rec_touching(reference_layout.layer(number, 0), search)) \
        & pya.Region(search)
    difference = here ^ there
    changed_area += difference.area() * layout.dbu * layout.dbu
    top.shapes(changed_marks).insert(difference)
print(f"r14 picture: {len(used)} spares used, {len(flipped)} revision bits, {changed_area:.1f} um2 of changed metal in {area}")

# Show the cells' active area, the changed metal and the marks
for source, colour, dither in (("1002/0", 0x00C8FF, 0), ("1000/0", 0xFF2020, 1), ("1001/0", 0xFFD000, 1)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.width = 2
    view.insert_layer(view.end_layers(), node)
for layer in view.each_layer():
    layer.visible = layer.source.split("@")[0] in ("1/0", "1000/0", "1001/0", "1002/0")
view.zoom_box(area)
height = int(width * area.height() / area.width())
view.save_image(png_path, width, height)
print(f"r14 picture: wrote {png_path}, {width} x {height} pixels")
