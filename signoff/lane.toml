# Baraboo-SIC lane partition
include = ["signoff/lane.limits.toml", "signoff/lane_shared.toml"]
design = "designs/lane.json"

[files]
synth = "build/lane/1_synth.v"
def = "build/lane/6_final.def"
gds = "build/lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

# Lane port budgets: every lane port is registered next to its pin, and the top's paths to a lane run from one
# register to one register through the crossbar, so each side takes half the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 10
