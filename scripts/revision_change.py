# Metal-only change of the revision cells, made on the GDS and checked there
#
# Reads a level's GDS and its table of revision switches (written by the change order), makes the change that
# selects the other cell of each bit named in 'flip' (cut the channel and fill the gap, both on Metal2), writes
# the changed GDS, and checks both layouts around the pairs:
#   - layer by layer, the two differ on Metal2 alone, by exactly the cuts and fills;
#   - in the layout as drawn, each channel's point on the row's edge joins the selected cell's Via1 and not the
#     other's, and in the changed layout the other cell's and not the selected one's (Metal1 to Metal3);
#   - the changed layout breaks no Metal2 width, spacing or area rule that the layout as drawn keeps.
# It fails on any difference from that, and prints the value that each layout reads. With 'expect' the changed
# layout must read that value.
#
# With no bit in 'flip' and no 'out', the GDS is read as it stands: each wire must join exactly one cell of its
# pair, the Metal2 around the pairs must keep the width, spacing and area rules, and the value must equal
# 'expect'.
#
# klayout -zz -r scripts/revision_change.py -rd gds=IN.gds -rd table=IN.revision.csv -rd out=OUT.gds \
#     -rd flip="0 1 2 3 4 5 6 7"
# klayout -zz -r scripts/revision_change.py -rd gds=IN.gds -rd table=IN.revision.csv -rd flip="" -rd expect=0x02

import csv
import sys

import pya

# The kit's GDS layers (the layout tool's map of the kit), and its Metal2 rules in um
LAYERS = {
    "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0), "TopVia1": (125, 0),
    "TopMetal1": (126, 0),
}
METAL2_WIDTH = 0.20
METAL2_SPACE = 0.21
METAL2_AREA = 0.144
MARGIN = 20.0


gds = globals().get("gds")
table = globals().get("table")
out = globals().get("out")
flip_text = globals().get("flip", "")
expect_text = globals().get("expect")
reading = not flip_text.split() and not out
prefix = "revision read" if reading else "revision change"


def fail(message):
    print(f"{prefix}: FAIL: {message}")
    sys.exit(1)


if not gds or not table:
    fail("gds and table must be given")
if not reading and not out:
    fail("gds, table and out must be given")
try:
    flip = [int(bit) for bit in flip_text.split()]
    expect = int(expect_text, 0) if expect_text else None
except ValueError:
    fail(f"flip '{flip_text}' and expect '{expect_text}' must be numbers")
if not reading and not flip:
    fail("no bit to change")
if reading and expect is None:
    fail("a read needs the value that the GDS must draw, in expect")
if expect is not None and not 0 <= expect <= 0xFF:
    fail(f"expect 0x{expect:X} is not a value of 8 bits")

with open(table) as handle:
    rows = {int(row["bit"]): row for row in csv.DictReader(handle)}
if sorted(rows) != list(range(8)):
    fail(f"the table has bits {sorted(rows)}, where 0 to 7 are drawn")
for bit in flip:
    if bit not in rows:
        fail(f"bit {bit} is not in the table")


def box(row, prefix):
    return pya.DBox(float(row[prefix + "_x0"]), float(row[prefix + "_y0"]), float(row[prefix + "_x1"]),
                    float(row[prefix + "_y1"]))


def point(row, prefix):
    return pya.DPoint(float(row[prefix + "_x"]), float(row[prefix + "_y"]))


layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
layer_index = {name: layout.find_layer(*numbers) for name, numbers in LAYERS.items()}
for name in ("Metal1", "Via1", "Metal2", "Via2", "Metal3"):
    if layer_index[name] is None:
        fail(f"{gds} has no {name} layer {LAYERS[name]}")

# Window of the pairs, with a margin
window = pya.DBox()
for row in rows.values():
    window += box(row, "cut")
    window += point(row, "selected_via")
    window += point(row, "other_via")
window = window.enlarged(MARGIN, MARGIN)
window_i = window.to_itype(dbu)


def flat(target, name):
    index = target.find_layer(*LAYERS[name])
    if index is None:
        return pya.Region()
    iterator = target.top_cell().begin_shapes_rec_touching(index, window_i)
    return (pya.Region(iterator) & pya.Region(window_i)).merged()


# Metal2 width, spacing and area faults around the pairs
def metal2_faults(target):
    region = flat(target, "Metal2")
    inner = pya.Region(window.enlarged(-2.0, -2.0).to_itype(dbu))
    width = region.width_check(int(round(METAL2_WIDTH / dbu))).edges().inside(inner)
    space = region.space_check(int(round(METAL2_SPACE / dbu))).edges().inside(inner)
    area = region.with_area(None, int(round(METAL2_AREA / dbu / dbu)), False).inside(inner)
    return width.count(), space.count(), area.count()


# Connectivity from Metal1 to Metal3 within the window
STACK = [("Metal1", "Via1", "Metal2"), ("Metal2", "Via2", "Metal3")]


def net_at(regions, start_layer, start):
    probe = pya.Region(pya.DBox(start, start).enlarged(0.005, 0.005).to_itype(dbu))
    found = {name: pya.Region() for name in regions}
    found[start_layer] = regions[start_layer].interacting(probe)
    while True:
        sizes = [found[name].count() for name in found]
        for lower, via, upper in STACK:
            cuts_here = regions[via].interacting(found[lower]) + regions[via].interacting(found[upper])
            found[via] = cuts_here.merged()
            found[lower] = (found[lower] + regions[lower].interacting(found[via])).merged()
            found[upper] = (found[upper] + regions[upper].interacting(found[via])).merged()
        if [found[name].count() for name in found] == sizes:
            return found


def touches(net, layer, spot):
    probe = pya.Region(pya.DBox(spot, spot).enlarged(0.005, 0.005).to_itype(dbu))
    return not net[layer].interacting(probe).is_empty()


# Which cell of its pair each bit's wire joins: True where it is the other cell
def trace(target, label):
    regions = {name: flat(target, name) for name in ("Metal1", "Via1", "Metal2", "Via2", "Metal3")}
    other = {}
    for bit, row in sorted(rows.items()):
        # The channel's point on the row's edge, a little inside the row
        exit_point = point(row, "exit")
        inward = 0.05 if float(row["exit_y"]) <= float(row["selected_via_y"]) else -0.05
        net = net_at(regions, "Metal2", pya.DPoint(exit_point.x, exit_point.y + inward))
        on_selected = touches(net, "Via1", point(row, "selected_via"))
        on_other = touches(net, "Via1", point(row, "other_via"))
        if on_selected and on_other:
            fail(f"{label}: bit {bit}'s wire joins both cells of its pair")
        if not on_selected and not on_other:
            fail(f"{label}: bit {bit}'s wire reads neither cell of its pair")
        other[bit] = on_other
    return other


def value_of(other):
    value = 0
    for bit, row in rows.items():
        reads = row["reads"] if not other[bit] else ("low" if row["reads"] == "high" else "high")
        if reads == "high":
            value |= 1 << bit
    return value


def read_value(target, label, flipped):
    other = trace(target, label)
    for bit, on_other in sorted(other.items()):
        expect_other = bit in flipped
        if on_other != expect_other:
            fail(f"{label}: bit {bit}'s wire reads the {'other' if on_other else 'selected'} cell, where the "
                 f"{'other' if expect_other else 'selected'} one is due")
    value = value_of(other)
    print(f"revision change: {label} reads 0x{value:02X}")
    return value


# Read the GDS as it stands
if reading:
    other = trace(layout, gds)
    for bit, row in sorted(rows.items()):
        cell = row["other"] if other[bit] else row["selected"]
        state = "changed from the table's drawing" if other[bit] else "as the table draws it"
        print(f"{prefix}: bit {bit} reads {cell}, {state}")
    value = value_of(other)
    print(f"{prefix}: {gds} reads 0x{value:02X}")
    width, space, area = metal2_faults(layout)
    if width or space or area:
        fail(f"Metal2 width, spacing and area faults around the pairs ({width}, {space}, {area})")
    print(f"{prefix}: Metal2 width, spacing and area faults around the pairs (0, 0, 0)")
    if value != expect:
        fail(f"{gds} reads 0x{value:02X}, where 0x{expect:02X} is expected")
    print(f"{prefix}: PASS: {gds} reads 0x{expect:02X}")
    sys.exit(0)

# The change: cut each named channel and fill its gap, on the top cell's own Metal2, where the router's wires lie
changed = pya.Layout()
changed.read(gds)
changed_top = changed.top_cell()
metal2 = changed.find_layer(*LAYERS["Metal2"])
cuts = pya.Region()
fills = pya.Region()
for bit in flip:
    cuts.insert(box(rows[bit], "cut").to_itype(dbu))
    fills.insert(box(rows[bit], "fill").to_itype(dbu))
own = pya.Region(changed_top.shapes(metal2))
if not ((pya.Region(changed_top.begin_shapes_rec(metal2)) & cuts) ^ cuts).is_empty():
    fail("a cut box is not all Metal2 of the channel")
# Shapes near the pairs are changed; the others are kept as they are
near = pya.Region(window_i)
touched = own.interacting(near)
kept = own.not_interacting(near)
new = ((touched - cuts) + fills).merged()
changed_top.shapes(metal2).clear()
changed_top.shapes(metal2).insert(kept)
changed_top.shapes(metal2).insert(new)
changed.write(out)
print(f"revision change: bits {' '.join(str(bit) for bit in flip)} changed, {out} written")

# Layer by layer around the pairs: Metal2 alone differs, by the cuts and fills
for name in LAYERS:
    before = flat(layout, name)
    after = flat(changed, name)
    difference = (before ^ after).merged()
    if name == "Metal2":
        expected = (cuts + fills).merged()
        if not (difference ^ expected).is_empty():
            fail(f"Metal2 differs by {difference.area() * dbu * dbu:.4f} um2, where the cuts and fills are "
                 f"{expected.area() * dbu * dbu:.4f} um2")
        print(f"revision change: Metal2 differs by the {len(flip)} cuts and fills alone "
              f"({difference.area() * dbu * dbu:.4f} um2)")
    elif not difference.is_empty():
        fail(f"{name} differs by {difference.area() * dbu * dbu:.4f} um2")
print(f"revision change: no other layer differs within {MARGIN:.0f} um of the pairs")

read_value(layout, "the layout as drawn", [])
changed_value = read_value(changed, "the changed layout", flip)
if expect is not None and changed_value != expect:
    fail(f"the changed layout reads 0x{changed_value:02X}, where 0x{expect:02X} is expected")

# Metal2 rules around the pairs: the change adds no violation
before = metal2_faults(layout)
after = metal2_faults(changed)
if any(b < a for a, b in zip(after, before)):
    fail(f"the change breaks Metal2 rules: width, spacing, area {after} against {before} as drawn")
print(f"revision change: Metal2 width, spacing and area faults around the pairs {after}, as drawn {before}")
print("revision change: PASS")
