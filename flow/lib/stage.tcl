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
proc read_constraints {} {
    global block_sdc
    puts "stage: constraints $block_sdc"
    read_sdc $block_sdc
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
