# Stage helpers

# Liberty views of one corner: the kit's, then those of the hardened partitions
proc corner_libraries {corner} {
    global partitions
    set files [kit_liberty $corner]
    foreach {name folder} $partitions {
        lappend files $folder/${name}_$corner.lib
    }
    foreach file $files {
        if {![file exists $file]} {
            error "stage: $file is missing"
        }
    }
    return $files
}

# Read the Liberty views of one corner, or of several as named corners
proc read_corner_libraries {corners} {
    if {[llength $corners] == 1} {
        foreach liberty [corner_libraries $corners] {
            read_liberty $liberty
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach liberty [corner_libraries $corner] {
            read_liberty -corner $corner $liberty
        }
    }
}

# Read the constraints and the wire values for estimates
# Every pattern of an object query in the constraints must match something, so that a renamed port or
# register fails the stage instead of leaving a constraint that covers nothing. Queries of the objects
# of another and those with -quiet are free.
proc read_constraints {} {
    global block_sdc
    puts "stage: constraints $block_sdc"
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::stage_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::stage_QUERY {*}$args]
            if {"-quiet" in $args || "-of_objects" in $args} {
                return $found
            }
            set options {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word eq "-filter"} {
                    lappend options $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            foreach pattern $patterns {
                if {![llength [::stage_QUERY {*}$options [list $pattern]]]} {
                    error "stage: the constraint's QUERY $pattern matches nothing"
                }
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $block_sdc} message options]
    foreach query $queries {
        rename ::$query {}
        rename ::stage_$query ::$query
    }
    if {$failed} {
        return -options $options $message
    }
    if {[info exists ::block_layer_rc]} {
        source $::block_layer_rc
    }
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock -layers {Metal4 Metal5}
}

# Open the database that an earlier stage saved
proc open_stage {name {corners slow}} {
    global block_dir kit_dont_use
    set file $block_dir/$name.odb
    if {![file exists $file]} {
        error "stage: $file is missing, run the stage before"
    }
    puts "stage: reading $file"
    read_db $file
    read_corner_libraries $corners
    read_constraints
    set_dont_use $kit_dont_use
}

# Save the database, a DEF for other tools and a netlist
proc save_stage {name} {
    global block_dir
    write_db $block_dir/$name.odb
    write_def $block_dir/$name.def
    write_verilog $block_dir/$name.v
    puts "stage: wrote $block_dir/$name.odb, .def and .v"
}

# Report timing, area and design rules of a stage
proc report_stage {name} {
    global block_dir
    set report $block_dir/$name.rpt
    puts "stage: report $report"
    report_design_area
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_wns -digits 3
    with_output_to_variable summary {
        report_design_area
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
        report_tns -digits 3
        report_wns -digits 3
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
        report_checks -path_delay min -group_path_count 5
    }
    set handle [open $report w]
    puts $handle $summary
    close $handle
}

# Report the latest clock arrival at the registers, clock gates apart, and at the macros, and return the
# latest at the registers
proc report_clock_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        error "stage: no register has a clock arrival"
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "stage: %d register clock pins from %.3f to %.3f ns, mean %.3f ns" [llength $arrivals] \
        [lindex $arrivals 0] [lindex $arrivals end] $mean]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                puts [format "stage: %s at %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
            }
        }
    }
    return [lindex $arrivals end]
}

# Fail on gaps in the constraints: untimed endpoints, ports without delays, unclocked registers, loops
proc check_constraints {name} {
    global block_dir
    set report $block_dir/$name.constraints.rpt
    check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops \
        -generated_clocks > $report
    set handle [open $report]
    set gaps [string trim [read $handle]]
    close $handle
    if {$gaps ne ""} {
        puts $gaps
        error "stage: the constraints leave gaps, listed in $report"
    }
    puts "stage: every endpoint, port and register is constrained"
}

# Fail on a macro or partition that is not fixed, lies outside the core or overlaps another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
                || [$box yMax] > [$core yMax]} {
            lappend faults "[$inst getName] reaches outside the core"
        }
    }
    for {set first 0} {$first < [llength $macros]} {incr first} {
        set one [[lindex $macros $first] getBBox]
        for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
            set other [[lindex $macros $second] getBBox]
            if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] \
                    && [$other yMin] < [$one yMax]} {
                lappend faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
            }
        }
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "stage: [llength $faults] faults of macro placement"
    }
    puts "stage: [llength $macros] macros fixed inside the core, none overlapping"
}
