# Top change order

source [file dirname [info script]]/setup.tcl

# Open the stage to change and apply the edits
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "4_clock"}]
if {![info exists ::env(ECO_EDITS)] || ![file exists $::env(ECO_EDITS)]} {
    error "eco: name the edits in ECO_EDITS"
}
open_stage $from {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
puts "eco: $::env(ECO_EDITS) on $from"
source $::env(ECO_EDITS)

# Legalize what the edits added or moved
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 5_eco
save_stage 5_eco
