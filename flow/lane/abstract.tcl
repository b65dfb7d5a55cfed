# Lane views for the top

source [file dirname [info script]]/setup.tcl

# Views come from the latest stage, one corner a session, since a session with several corners
# writes the slow clock-to-output into the fast view.
set from $::env(ABSTRACT_FROM)
set corner $::env(ABSTRACT_CORNER)
open_stage $from $corner
set ::clock_tree_built [string match 4_* $from]
read_constraints
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

write_timing_model -library_name lane_$corner $block_dir/lane_$corner.lib
puts "abstract: $block_dir/lane_$corner.lib from $from"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $block_dir/lane.lef
    puts "abstract: $block_dir/lane.lef from $from"
}
