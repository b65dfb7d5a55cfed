# Picture of a change order's area in the merged GDS

import re

import pya

gds = gds_file  # noqa: F821, set by -rd
png = png_file  # noqa: F821
layers = layer_file  # noqa: F821
defin = def_file  # noqa: F821
added_file = added  # noqa: F821
width = int(picture_width)  # noqa: F821

# Places and sizes of the added cells, from the DEF and the kit's cell sizes in the GDS
names = set(open(added_file).read().split())
places = {}
inside = False
pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
for line in open(defin):
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        match = pattern.match(line)
        if match and match.group(1) in names:
            places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
missing = names - set(places)
if missing:
    raise SystemExit(f"eco picture: {len(missing)} added cells not placed in {defin}: {sorted(missing)[:5]}")

# Load the layout and mark the added cells on a layer of their own
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell
marks = layout.layer(pya.LayerInfo(1000, 0, "added"))
units = 1000.0
boxes = []
for name, (master, x, y) in places.items():
    cell = layout.cell(master)
    if cell is None:
        raise SystemExit(f"eco picture: no cell {master} in {gds}")
    size = cell.dbbox()
    box = pya.DBox(x / units, y / units, x / units + size.width(), y / units + size.height())
    top.shapes(marks).insert(box)
    boxes.append(box)
area = boxes[0]
for box in boxes[1:]:
    area = area + box
area = area.enlarged(pya.DVector(40.0, 40.0))
mark_props = pya.LayerPropertiesNode()
mark_props.source = "1000/0"
mark_props.fill_color = 0xFF2020
mark_props.frame_color = 0xFFFFFF
mark_props.dither_pattern = 0
mark_props.width = 2
view.insert_layer(view.end_layers(), mark_props)

# Draw the cells' active areas and the two lowest metals under the marks; the rest only clutters the picture
# (SG13G2 layers Activ 1/0, Metal1 8/0 and Metal2 10/0)
for layer in view.each_layer():
    layer.visible = layer.source.split("@")[0] in ("1/0", "8/0", "10/0", "1000/0")
view.zoom_box(area)
height = int(width * area.height() / area.width())
print(f"eco picture: {len(boxes)} added cells in {area}, {width} x {height} pixels")
view.save_image(png, width, height)
