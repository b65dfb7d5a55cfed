# Hand-off netlists and abstract of a level

source [file dirname [info script]]/handoff_common.tcl
set level $::env(HANDOFF_LEVEL)

# Read the level's flow set-up, the release's own where it names one
set flow [setting HANDOFF_FLOW flow/$level]
source [file join [file dirname [info script]]/.. $flow]/setup.tcl
puts "handoff: $level from $flow"
set out [file normalize $::env(HANDOFF_DIR)]
set ::clock_tree_built 1
open_stage $::env(HANDOFF_STAGE)

# Write the netlist without and with the supply pins
write_verilog $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_pg.v
puts "handoff: $out/$level.v and $out/${level}_pg.v from $::env(HANDOFF_STAGE)"

# Write the abstract, each used layer blocked over the die as in the lane's own
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF)} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    puts "handoff: $out/$level.lef from $::env(HANDOFF_STAGE)"
}
