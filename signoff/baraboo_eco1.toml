# Baraboo-SIC top level, release 1.1: the released top changed by a functional ECO on its routed database
# The locked top limits and the shared part of the top's configuration stand unchanged; the netlist is the
# patched RTL's synthesis, the design and bench are the patched copy (make eco1-source), and the layout the
# ECO stage's output.
include = ["signoff/baraboo.limits.toml", "signoff/baraboo_top.toml", "signoff/baraboo_hold.toml", "signoff/baraboo_grade_117.toml"]
design = "designs/baraboo_eco1.json"
patience = 4

[vars]
lane = "build/lane"
lane_run = "build/signoff/lane"
eco = "build/baraboo_eco1"

[files]
synth = "$eco/1_synth.v"
def = "$eco/6_eco1.def"
gds = "$eco/6_eco1.gds"

# Released routed top; the change order may add cells and reroute nets, and nothing else
[frozen]
start = "build/baraboo/6_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Gates of the old cones of irq_q, read_data_q[0] and read_data_q[3] that the patch left without loads, and the
# three new flops (runs/, release 1.1 ECO)
except = ["_25888_", "_31714_", "_31715_", "_31718_", "_31721_", "_31726_", "_31727_", "_31728_", "_31729_", "_31730_", "_31753_", "_31754_", "_31756_", "_31757_", "_31758_", "_31759_", "_34178_", "u_registers.enable_last_q$_DFF_PN0_", "u_registers.irq_enable_q[3]$_DFF_PN0_", "u_registers.irq_status_q[3]$_DFF_PN0_"]
reason = "the change order sweeps the old cones of the three changed registers and adds the flops of STALLED, its enable and the delayed CTRL.ENABLE"

# Size of the change order, as its patch and route need it (runs/, release 1.1 ECO): 68 copied gates and 3 flops
# with 11 buffers of the repair held to the patch, the 17 gates of the sweep, no released cell resized or moved,
# and the 144 nets whose pins changed with the 79 neighbours that the router moved to clear its first markers
[[goal]]
figure = "cells_added"
max = 82

[[goal]]
figure = "cells_removed"
max = 17

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 223
