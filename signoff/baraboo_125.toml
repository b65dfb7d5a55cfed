# Baraboo-SIC top level, 125 MHz grade (release 1.2): revision 1.1 synthesized and laid out anew at 8.0 ns
# The netlist is the patched RTL's synthesis (make eco1-source), the bench the patched copy, and the lane the
# grade's own. The layout keeps release 1.1's die, ports and pins, so that the chip floorplan sees no change.
include = ["signoff/baraboo_125.limits.toml", "signoff/baraboo_top.toml", "signoff/baraboo_hold.toml"]
design = "designs/baraboo_125.json"
patience = 4

[vars]
lane = "build/lane_125"
lane_run = "build/signoff/lane_125"

[files]
synth = "build/baraboo_125/1_synth.v"
def = "build/baraboo_125/6_eco.def"
gds = "build/baraboo_125/6_eco.gds"

# Release 1.1's routed top, whose outline, ports, pins and pin order the grade keeps
[frozen]
start = "build/baraboo_eco1/6_eco1.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a drop-in for the chip floorplan of release 1.1, and everything inside the outline is laid out anew"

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
