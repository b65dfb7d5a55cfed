# Baraboo-SIC top level, release 1.6: revision 1.2 with release 1.5's mends and the dispatch's busy flag set from the
# transfer of a burst's header, laid out anew by release 1.5's flow in release 1.2's die, on release 1.3's lane
include = ["signoff/baraboo_125.limits.toml", "signoff/baraboo_top.toml", "signoff/baraboo_hold_15.toml"]
design = "designs/baraboo_16.json"
patience = 4

[vars]
lane = "build/lane_13"
lane_run = "build/signoff/lane_13"

[files]
synth = "build/baraboo_16/1_synth.v"
def = "build/baraboo_16/6_eco.def"
gds = "build/baraboo_16/6_eco.gds"

# Release 1.2's routed top, whose outline, ports, pins and pin order release 1.6 keeps
[frozen]
start = "build/baraboo_125/6_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 is a drop-in for the chip floorplan of releases 1.1 to 1.5, and everything inside the outline is laid out anew"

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
