# Baraboo-SIC synthesized reference on sky130
# The reference is synthesized alone, with no layout and no decks, so it is run by the checks that need no
# routed database. Its database is the synthesized netlist linked with the kit's views (make database-sky130),
# which the checks of the final netlist read: structure, crossings, equiv, rtl and gatesim.
include = ["signoff/baraboo_sky130.limits.toml", "signoff/baraboo_sky130_reference.toml", "signoff/baraboo_hold.toml"]
design = "designs/baraboo_sky130.json"
patience = 4

[files]
synth = "build/baraboo_sky130/1_synth.v"
odb = "build/baraboo_sky130/1_synth.odb"
