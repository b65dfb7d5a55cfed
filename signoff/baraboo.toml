# Baraboo-SIC top level, release 1.0
include = ["signoff/baraboo.limits.toml", "signoff/baraboo_top.toml", "signoff/baraboo_hold.toml", "signoff/baraboo_grade_117.toml"]
design = "design.json"
patience = 4

[vars]
lane = "build/lane"
lane_run = "build/signoff/lane"

[files]
synth = "build/baraboo/1_synth.v"
def = "build/baraboo/6_eco.def"
gds = "build/baraboo/6_eco.gds"
