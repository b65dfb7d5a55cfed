# Routed repair on sign-off's parasitics

# Read the routed layout as sign-off reads it: each corner's extraction, the constraints again on it, since the
# port budgets take their reference arrival from the wires that are loaded when the constraints are read, and the
# extraction once more
proc signoff_reading {} {
    global block_dir
    set folder $block_dir/reading
    block_parasitics $::session_corners $folder
    read_constraints
    set_propagated_clock [all_clocks]
    foreach corner $::session_corners {
        read_spef -corner $corner $folder/${::block}_$corner.spef
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

# Count the slew, capacitance and fanout limits that the current reading breaks
proc limit_violations {} {
    set count 0
    foreach kind {slew capacitance fanout} {
        incr count [sta::max_${kind}_violation_count]
    }
    return $count
}

# Repair rounds on the routed layout: routed_rounds ROUNDS SETUP_MARGIN HOLD_MARGIN DESIGN_ARGS DRC_REPORT TOP_LAYER
# Each round reads the layout as sign-off does, ends the rounds once setup, hold and the limits are met with the
# margins, and else repairs, places the changed cells, fills the rows again and routes the changed nets anew.
proc routed_rounds {rounds setup_margin hold_margin design_args drc_report top_layer} {
    global kit_fill_cells
    for {set round 1} {$round <= $rounds} {incr round} {
        signoff_reading
        set setup [sta::worst_slack -max]
        set hold [sta::worst_slack -min]
        set limits [limit_violations]
        puts [format "routed repair: round %d reads setup %.3f ns, hold %.3f ns, %d limit violations" \
            $round $setup $hold $limits]
        if {$setup >= $setup_margin && $hold >= $hold_margin && !$limits} {
            return
        }
        remove_fillers
        global_route -start_incremental
        repair_design {*}$design_args
        repair_timing -setup -setup_margin $setup_margin
        repair_timing -hold -hold_margin $hold_margin
        detailed_placement
        filler_placement $kit_fill_cells
        global_connect
        global_route -end_incremental
        detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
    }
    signoff_reading
    puts [format "routed repair: after %d rounds setup %.3f ns, hold %.3f ns, %d limit violations" \
        $rounds [sta::worst_slack -max] [sta::worst_slack -min] [limit_violations]]
}
