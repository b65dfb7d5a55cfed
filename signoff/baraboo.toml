# Baraboo-SIC top level, release 1.0
include = ["signoff/baraboo.limits.toml", "signoff/baraboo_top.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/baraboo/1_synth.v"
def = "build/baraboo/6_eco.def"
gds = "build/baraboo/6_eco.gds"
