# Baraboo-SIC synthesized reference on sky130, release 1.4
# Release 1.4's copy (make r14-source), revision 1.2 with the sky130 revision cells drawing 0x02, synthesized by
# the reference's script and constraints. It has no layout, as the earlier references, and its database is the
# netlist linked with the kit's views (make database-sky130-14).
include = ["signoff/baraboo_sky130.limits.toml", "signoff/baraboo_sky130_reference.toml", "signoff/baraboo_hold.toml"]
design = "designs/baraboo_sky130_14.json"
patience = 4

[vars]
eco = "build/baraboo_sky130_14"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/1_synth.odb"
