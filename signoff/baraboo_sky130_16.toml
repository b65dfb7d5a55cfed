# Baraboo-SIC synthesized reference on sky130, release 1.6
# Release 1.6's copy (make r16-source), revision 1.2 with release 1.5's mends and the dispatch's busy flag set from
# the transfer of a burst's header, and the sky130 revision cells drawing 0x02, synthesized by the reference's
# script and constraints. It has no layout, as the earlier references, and its database is the netlist linked with
# the kit's views (make database-sky130-16).
include = ["signoff/baraboo_sky130.limits.toml", "signoff/baraboo_sky130_reference.toml", "signoff/baraboo_hold_15.toml"]
design = "designs/baraboo_sky130_16.json"
patience = 4

[vars]
eco = "build/baraboo_sky130_16"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/1_synth.odb"
