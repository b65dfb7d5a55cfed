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

# Return the nets and sink pins that OpenROAD's antenna check finds on the current routed layout
# The layout tool's own check passed a net that sign-off, which runs OpenROAD's, failed (bank 5's A_ADDR[8] at a
# ratio of 223 on Metal4), so the layout goes through a DEF to OpenROAD, as for the extraction.
proc signoff_antennas {} {
    global block block_dir
    set work $block_dir/antennas.[pid]
    file mkdir $work
    set lefs [kit_lef]
    if {[info exists ::partition_lefs]} {
        lappend lefs {*}$::partition_lefs
    }
    write_def $work/$block.def
    set script [open $work/check.tcl w]
    puts $script "if {\[catch {"
    foreach lef $lefs {
        puts $script [list read_lef $lef]
    }
    puts $script [list read_def $work/$block.def]
    puts $script [list check_antennas -report_file $work/antenna.rpt]
    puts $script "} message\]} { puts \"antennas: \$message\"; exit 1 }"
    close $script
    if {[catch {exec openroad -no_splash -no_init -threads 4 -exit $work/check.tcl >& $work/check.log}]
            || ![file exists $work/antenna.rpt]} {
        error "antennas: the check failed, see $work/check.log"
    }
    set handle [open $work/antenna.rpt]
    set text [read $handle]
    close $handle
    set found {}
    set net ""
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *(VIOLATED)* $line] && $net ne "" && $pin ne ""} {
            if {[lsearch -exact $found [list $net $pin]] < 0} {
                lappend found [list $net $pin]
            }
        }
    }
    file delete -force $work
    puts "antennas: OpenROAD's check finds [llength $found] violations"
    return $found
}

# Put a diode beside each sink pin that OpenROAD's antenna check fails, and route those nets again
proc mend_signoff_antennas {drc_report top_layer} {
    set design [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        set violations [signoff_antennas]
        if {![llength $violations]} {
            return
        }
        set nets {}
        foreach violation $violations {
            lassign $violation name pin
            set net [$design findNet $name]
            set iterm [$design findITerm $pin]
            if {$net eq "NULL" || $iterm eq "NULL"} {
                error "antennas: no net $name or pin $pin in the design"
            }
            lassign [$iterm getAvgXY] found x y
            set diode [odb::dbInst_create $design $master antenna_eco_${attempt}_[llength $nets]]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            lappend nets $net
            puts "antennas: diode [$diode getName] on [$net getName] at $pin"
        }
        remove_fillers
        detailed_placement
        filler_placement $::kit_fill_cells
        global_connect
        global_route -start_incremental
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
    }
    if {[llength [signoff_antennas]]} {
        error "antennas: OpenROAD's check still fails after three attempts"
    }
}
