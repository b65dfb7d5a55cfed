# Bad copy of a GDS for the comparison's own test

import os
import sys
import xml.etree.ElementTree as ElementTree

import pya

# The kit's manufacturing grid, in um
GRID = 0.005


def fail(text):
    print(f"bad copy: FAIL {text}", flush=True)
    sys.exit(1)


gds_file = globals().get("gds")
out_file = globals().get("out")
tech_file = globals().get("tech")
fault = globals().get("fault")
layer_name = globals().get("layer", "")
cell_name = globals().get("cell", "sg13g2_tiehi")
for name, value in (("gds", gds_file), ("out", out_file), ("tech", tech_file), ("fault", fault)):
    if not value:
        fail(f"no {name} given")
if fault not in ("shape", "cell", "instance"):
    fail(f"fault {fault} is none of shape, cell and instance")
if fault != "instance" and not layer_name:
    fail(f"fault {fault} needs a layer, such as Activ.drawing")

# Layer numbers by the names of the kit's layer properties
tech_root = ElementTree.parse(tech_file).getroot()
properties_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)),
                               tech_root.findtext("layer-properties_file", "").strip())
numbers = None
for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
    if entry.findtext("name") == layer_name:
        numbers = [int(part) for part in entry.findtext("source").split("@")[0].split("/")]
if layer_name and numbers is None:
    fail(f"{properties_file} names no layer {layer_name}")

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
grid = int(round(GRID / layout.dbu))

# Add a square of 1 um at the middle of the die to the top cell
if fault == "shape":
    centre = top.bbox().center()
    half = int(round(0.5 / layout.dbu))
    shape = pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
    top.shapes(layout.layer(*numbers)).insert(shape)
    print(f"bad copy: {layer_name} {numbers[0]}/{numbers[1]} square {shape} added to the top cell {top.name}")

# Add a square of 1 um at the lower left corner of one library cell
if fault == "cell":
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"{gds_file} has no cell {cell_name}")
    corner = cell.bbox().p1
    size = int(round(1.0 / layout.dbu))
    shape = pya.Box(corner.x, corner.y, corner.x + size, corner.y + size)
    cell.shapes(layout.layer(*numbers)).insert(shape)
    print(f"bad copy: {layer_name} {numbers[0]}/{numbers[1]} square {shape} added to the cell {cell_name}")

# Move the first instance of one cell in the top by one grid step to the right
if fault == "instance":
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"{gds_file} has no cell {cell_name}")
    instance = next((item for item in top.each_inst() if item.cell_index == cell.cell_index()), None)
    if instance is None:
        fail(f"the top cell {top.name} places no {cell_name}")
    before = instance.trans
    instance.transform(pya.Trans(grid, 0))
    print(f"bad copy: an instance of {cell_name} in {top.name} moved from {before} to {instance.trans}")

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"bad copy: wrote {out_file}")
