# Lane clock tree

source [file dirname [info script]]/setup.tcl
open_stage 3_place {slow fast}

# Build the tree, with the layout tool's own options from the make include
# Liberty's fanout limit of 8 binds the tree too, so a leaf cluster holds 8 sinks at most.
set tree_options [expr {[info exists ::env(CLOCK_TREE_OPTIONS)] ? $::env(CLOCK_TREE_OPTIONS) : ""}]
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {*}$tree_options
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# Read the constraints again, so that port budgets count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Repair setup, then hold
# Hold into the stores needs margin, since their hold times reach about 1 ns at the slow corner.
set hold_margin 0.1
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_scan_chains 4

estimate_parasitics -placement
report_stage 4_clock
save_stage 4_clock
