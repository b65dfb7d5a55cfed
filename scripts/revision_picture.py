# Picture of the revision cells' switches, as drawn and as changed
#
# Shows Metal1 (blue), Via1 (black), Metal2 (orange) and Via2 (violet) over the eight pairs of one GDS, with each
# bit's cut (red) and fill (green) from the table of revision switches framed.
#
# QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/revision_picture.py -rd gds=IN.gds -rd table=TABLE.csv \
#     -rd lyp=KIT.lyp -rd png=OUT.png -rd title="..."

import csv
import sys

import pya

gds = globals().get("gds")
table = globals().get("table")
lyp = globals().get("lyp")
png = globals().get("png")
if not all((gds, table, lyp, png)):
    print("revision picture: gds, table, lyp and png must be given")
    sys.exit(1)

SHOWN = {(8, 0): 0x9ec5fe, (19, 0): 0x000000, (10, 0): 0xfd7e14, (29, 0): 0x6f42c1}

with open(table) as handle:
    rows = list(csv.DictReader(handle))

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
layout = view.cellview(0).layout()

# Cuts and fills on two marker layers of their own
cut_layer = layout.layer(pya.LayerInfo(1000, 0, "cut"))
fill_layer = layout.layer(pya.LayerInfo(1001, 0, "fill"))
top = layout.top_cell()
window = pya.DBox()
for row in rows:
    for name, layer in (("cut", cut_layer), ("fill", fill_layer)):
        box = pya.DBox(float(row[name + "_x0"]), float(row[name + "_y0"]), float(row[name + "_x1"]),
                       float(row[name + "_y1"]))
        top.shapes(layer).insert(box)
        window += box
    window += pya.DPoint(float(row["other_via_x"]), float(row["other_via_y"]))

iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in SHOWN
    if key in SHOWN:
        node.fill_color = SHOWN[key]
        node.frame_color = SHOWN[key]
        node.dither_pattern = 0 if key != (8, 0) else 5
    iterator.next()
for layer, colour in ((1000, 0xff0000), (1001, 0x00c000)):
    node = pya.LayerProperties()
    node.source = f"{layer}/0@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(window.enlarged(1.5, 3.0))
view.save_image(png, 1600, 420)
print(f"revision picture: {png} from {gds}")
