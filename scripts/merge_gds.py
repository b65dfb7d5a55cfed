# GDS of a routed level

import os
import sys

import pya


def fail(message):
    print(f"merge: {message}")
    sys.exit(1)


def_file = globals().get("def")
out_file = globals().get("gds")
tech_file = globals().get("tech")
lef_files = globals().get("lefs", "").split()
cell_files = globals().get("cells", "").split()
for name, value in (("def", def_file), ("gds", out_file), ("tech", tech_file)):
    if not value:
        fail(f"no {name} given")
for path in [def_file, tech_file] + lef_files + cell_files:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# Read the DEF with the LEFs named here, not those that the technology finds beside the DEF
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
if lefdef.map_file and not os.path.isabs(lefdef.map_file):
    lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), lefdef.map_file)
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
layout = pya.Layout()
print(f"merge: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    fail(f"{def_file} gives no single top cell")
print(f"merge: top cell {top.name}, {top.child_instances()} instances")

# Take each used cell's layout from the kit's GDS
used = {layout.cell(index).name for index in top.called_cells()}
replaced = set()
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in used or cell.name in replaced:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)
    print(f"merge: {path} read")

# Only the macros of the LEFs need a layout; vias and other cells that the DEF made are drawn already
macros = set()
for path in lef_files:
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
missing = sorted((used & macros) - replaced)
if missing:
    fail(f"{len(missing)} cells have no layout, such as {', '.join(missing[:5])}")

# Drop cells that the level does not call
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Check that every port of the DEF has its label, which the kit keeps on datatype 25 of each metal
ports = set()
in_pins = False
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["PINS"]:
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif in_pins and words[:1] == ["-"]:
            ports.add(words[1])
labels = set()
for index in layout.layer_indexes():
    if layout.get_info(index).datatype != 25:
        continue
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        labels.add(shape.text.string)
unlabeled = sorted(ports - labels)
if unlabeled:
    fail(f"{len(unlabeled)} ports have no label, such as {', '.join(unlabeled[:5])}")
print(f"merge: {len(ports)} ports labelled")

# Write without timestamps, so that the same inputs give the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print(f"merge: wrote {out_file}, {len(replaced)} cells from the kit")
