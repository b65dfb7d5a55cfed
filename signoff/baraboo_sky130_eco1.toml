# Baraboo-SIC synthesized reference on sky130, release 1.1
# The patched RTL (make eco1-source) synthesized by the reference's script and constraints. Like release 1.0's
# reference it has no layout, and its database is the netlist linked with the kit's views
# (make database-sky130-eco1).
include = ["signoff/baraboo_sky130.limits.toml", "signoff/baraboo_sky130_reference.toml", "signoff/baraboo_hold.toml"]
design = "designs/baraboo_sky130_eco1.json"
patience = 4

[vars]
eco = "build/baraboo_sky130_eco1"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/1_synth.odb"
