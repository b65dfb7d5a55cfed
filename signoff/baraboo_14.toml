# Baraboo-SIC top level, release 1.4: revision 1.2 made in metal alone on release 1.3's routed top
# The netlist is the synthesis of release 1.4's copy (make r14-source), the layout the change order's output on
# release 1.3's final routed top, and the lanes release 1.3's, with its lane run.
include = ["signoff/baraboo_125.limits.toml", "signoff/baraboo_top.toml", "signoff/baraboo_hold.toml"]
design = "designs/baraboo_14.json"
patience = 4

[vars]
lane = "build/lane_13"
lane_run = "build/signoff/lane_13"
eco = "build/baraboo_14"

[files]
synth = "$eco/1_synth.v"
def = "$eco/6_eco14.def"
gds = "$eco/6_eco14.gds"

# Release 1.3's final routed top: the change in metal keeps every cell, the tree and the layers below Metal1, and
# the masks from Metal5 up
[frozen]
start = "build/baraboo_13/6_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"]
reason = "release 1.4 is a change of Metal1 to Metal4 and Via1 to Via3 alone on release 1.3's routed top, using its spare and revision cells"

# Size of the change order: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets whose wires the change order alters (runs/, release 1.4 change): 22 new nets, 17 released nets that gain
# a branch (3 of them also lose a pin), 15 spare tie nets routed again, and the 4 nets of revision bits 0 and 1
[[goal]]
figure = "nets_rerouted"
max = 58

[[mode]]
name = "func"
sdc = ["constraints/baraboo_125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baraboo_125_shift.sdc"]

# In the functional mode the scan ports are held by scan_en but still timed: chain 0 at half the APB period,
# the others at half the core period.
[[timing.port]]
name = ["scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
