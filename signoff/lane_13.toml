# Baraboo-SIC lane partition, release 1.3: the 125 MHz grade's lane with a pool of spare cells
include = ["signoff/lane_125.limits.toml", "signoff/lane_shared.toml"]
design = "designs/lane_13.json"

[files]
synth = "build/lane_13/1_synth.v"
def = "build/lane_13/6_final.def"
gds = "build/lane_13/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_125_shift.sdc"]

# Lane port budgets: every lane port is registered next to its pin, and the top's paths to a lane run from one
# register to one register through the crossbar, so each side takes half the period. Outputs carry 0.1 pF of the
# top's wires.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 100
