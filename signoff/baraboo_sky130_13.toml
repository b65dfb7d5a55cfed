# Baraboo-SIC synthesized reference on sky130, release 1.3
# The release 1.3 copy (make r13-source) with the sky130 revision cells, synthesized by the reference's script and
# constraints. Like the earlier references it has no layout, and its database is the netlist linked with the kit's
# views (make database-sky130-13).
include = ["signoff/baraboo_sky130.limits.toml", "signoff/baraboo_sky130_reference.toml", "signoff/baraboo_hold.toml"]
design = "designs/baraboo_sky130_13.json"
patience = 4

[vars]
eco = "build/baraboo_sky130_13"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/1_synth.odb"
