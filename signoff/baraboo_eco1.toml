# Baraboo-SIC top level, release 1.1: the released top changed by a functional ECO on its routed database
# The locked top limits and the shared part of the top's configuration stand unchanged; the netlist is the
# patched RTL's synthesis, the design and bench are the patched copy (make eco1-source), and the layout the
# ECO stage's output.
include = ["signoff/baraboo.limits.toml", "signoff/baraboo_top.toml"]
design = "designs/baraboo_eco1.json"
patience = 4

[vars]
eco = "build/baraboo_eco1"

[files]
synth = "$eco/1_synth.v"
def = "$eco/6_eco1.def"
gds = "$eco/6_eco1.gds"
