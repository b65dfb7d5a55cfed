# Picture of a merged GDS with the spare clusters and the revision cells marked

import re

import pya

gds = gds_file  # noqa: F821, set by -rd
png = png_file  # noqa: F821
layers = layer_file  # noqa: F821
defin = def_file  # noqa: F821
width = int(picture_width)  # noqa: F821
# Frame round each cluster, in um, so that a cluster of 46 um shows at the die's scale
frame = float(frame_um)  # noqa: F821

# Read the places of the spare cells and the revision cells from a DEF, and of the partitions of a master
pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_places(path, prefix, partition_master):
    units = None
    found = {}
    partitions = []
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
            if master == partition_master:
                partitions.append((name, x, y, orient))
                continue
            spare = re.match(r"spare_(\d+)_", name)
            if spare:
                key = f"{prefix}spare {spare.group(1)}"
            elif re.search(r"u_revision\.g_bit", name):
                key = "revision"
            else:
                continue
            found.setdefault(key, []).append((master, x, y))
    if units is None:
        raise SystemExit(f"spares picture: {path} gives no units")
    return units, found, partitions


units, groups, lanes = read_places(defin, "", "lane")

# Add each lane's clusters at the places of the lanes, which stand unturned (R0, N in DEF)
lane_units, lane_groups, _ = read_places(lane_def, "lane ", None)  # noqa: F821, set by -rd
for lane, x0, y0, orient in lanes:
    if orient != "N":
        raise SystemExit(f"spares picture: {lane} stands {orient}, where the lanes stand unturned")
    for key, cells in lane_groups.items():
        groups[f"{lane} {key}"] = [(master, x0 + x * units / lane_units, y0 + y * units / lane_units)
                                   for master, x, y in cells]
clusters = [key for key in groups if "spare" in key]
if not clusters or "revision" not in groups:
    raise SystemExit(f"spares picture: {defin} holds {len(clusters)} spare clusters and "
                     f"{'the' if 'revision' in groups else 'no'} revision cells")

# Load the layout and mark each group by a frame on layers of their own
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
layout = view.active_cellview().layout()
top = view.active_cellview().cell
marks = {"spare": layout.layer(pya.LayerInfo(1000, 0, "spares")), "revision": layout.layer(pya.LayerInfo(1001, 0, "revision"))}
for key, cells in groups.items():
    box = None
    for master, x, y in cells:
        cell = layout.cell(master)
        if cell is None:
            raise SystemExit(f"spares picture: no cell {master} in {gds}")
        size = cell.dbbox()
        cell_box = pya.DBox(x / units, y / units, x / units + size.width(), y / units + size.height())
        box = cell_box if box is None else box + cell_box
    outer = box.enlarged(pya.DVector(frame, frame))
    inner = box.enlarged(pya.DVector(frame * 0.6, frame * 0.6))
    ring = pya.Region(pya.Box.from_dbox(outer.transformed(pya.DCplxTrans(1.0 / layout.dbu)))) - \
        pya.Region(pya.Box.from_dbox(inner.transformed(pya.DCplxTrans(1.0 / layout.dbu))))
    top.shapes(marks["revision" if key == "revision" else "spare"]).insert(ring)
for source, colour in (("1000/0", 0xFF2020), ("1001/0", 0x20FFFF)):
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

# Draw the metals and cells; fill and text only clutter the picture
for layer in view.each_layer():
    name = layer.source_name.lower() if layer.source_name else ""
    if "fill" in name or "text" in name or "pin" in name:
        layer.visible = False
bbox = top.dbbox()
height = int(width * bbox.height() / bbox.width())
print(f"spares picture: {len(clusters)} spare clusters ({len(lanes)} lanes') and the revision cells marked, {gds} to {png}, "
      f"{width} x {height} pixels")
view.save_image(png, width, height)
