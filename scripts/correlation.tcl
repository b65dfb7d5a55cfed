# Endpoint slacks under one parasitic model

# Read the session's inputs from the environment
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "correlation: $name is not set"
    }
    return $::env($name)
}
set model [setting CORRELATION_MODEL]
set corner [setting CORRELATION_CORNER]
set database [file normalize [setting CORRELATION_DB]]
set flow_dir [file normalize [setting CORRELATION_FLOW]]
set table [file normalize [setting CORRELATION_TABLE]]
set models {signoff placement placement_by_corner global_route global_route_by_corner extraction
    extraction_by_corner extraction_roughly}
if {$model ni $models} {
    error "correlation: no model $model, only [join $models {, }]"
}

# Follow a one-line flow file to the released script that it names
proc flow_script {file} {
    if {![file isfile $file]} {
        error "correlation: $file is missing"
    }
    if {[file size $file] < 256} {
        set handle [open $file]
        set text [string trim [read $handle]]
        close $handle
        set target [file join [file dirname $file] $text]
        if {[llength [split $text \n]] == 1 && [string match *.tcl $text] && [file isfile $target]} {
            return [file normalize $target]
        }
    }
    return $file
}

# Read the level's set-up and the estimates by corner
source [flow_script $flow_dir/setup.tcl]
source $root/flow/lib13/estimates.tcl
if {![file exists $database]} {
    error "correlation: $database is missing"
}
puts "correlation: model $model, $corner corner, $database"

# Find sign-off's parasitics of the corner
if {$model eq "signoff"} {
    set signoff_dir [file normalize [setting CORRELATION_SIGNOFF]]
    set found [glob -nocomplain $signoff_dir/parasitics/${corner}_*.spef]
    if {[llength $found] != 1} {
        error "correlation: [llength $found] parasitics files of the $corner corner in $signoff_dir/parasitics, where one is expected"
    }
    set signoff_spef [lindex $found 0]
}

# Find the hook that holds the layout tool's own extraction
if {$model in {extraction extraction_roughly}} {
    set extract_hook [setting CORRELATION_EXTRACT]
    if {![file isfile $extract_hook]} {
        error "correlation: $extract_hook is missing"
    }
}

# Take the global route's layers and capacities from the level's own stage
proc route_settings {} {
    global flow_dir
    set script [flow_script $flow_dir/global_route.tcl]
    set handle [open $script]
    set lines [split [read $handle] \n]
    close $handle
    set commands {}
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^(set_routing_layers|set_global_routing_layer_adjustment)\s} $line]} {
            lappend commands $line
        }
    }
    if {![llength [lsearch -all -inline -glob $commands set_routing_layers*]]} {
        error "correlation: $script sets no routing layers"
    }
    return $commands
}

# Route the final placement again, as the global route stage saw it
# The routed wires are taken out in this session alone, so that the router lays every net anew. Fill goes too,
# since the stage routed before the rows were filled. Nets that the stage kept to upper layers carry that rule
# in the database.
proc route_again {} {
    remove_fillers
    set removed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
    foreach command [route_settings] {
        puts "correlation: $command"
        uplevel #0 $command
    }
    puts "correlation: $removed routed nets taken out for the global route"
    global_route -allow_congestion
}

# Annotate the wires as the model reads them
# Each model annotates twice. The port budgets take their reference register from the clock arrivals at the
# time the constraints are read, so the constraints are read again on the model's first reading, and the second
# reading annotates the loads that they set. Sign-off reads its parasitics around its constraints alike.
proc annotate {first} {
    global model corner parasitics_scale
    switch $model {
        signoff {
            read_spef $::signoff_spef
        }
        placement {
            estimate_parasitics -placement
        }
        placement_by_corner {
            estimate_corners $corner
            estimate_parasitics -placement
        }
        global_route {
            if {$first} {
                estimate_parasitics -placement
                route_again
            }
            estimate_parasitics -global_routing
        }
        global_route_by_corner {
            estimate_corners $corner
            if {$first} {
                estimate_parasitics -placement
                route_again
            }
            estimate_parasitics -global_routing
        }
        extraction - extraction_roughly {
            restore_cut_resistances
            set ::correlation_scale [expr {$model eq "extraction" ? 1.0 : [dict get $parasitics_scale $corner]}]
            source $::extract_hook
        }
        extraction_by_corner {
            block_parasitics $corner
        }
    }
}

# Fail where a driver with wires has no parasitics, as with the parasitics of another layout
# Estimates leave out the nets that tie cells or case analysis hold constant, which carry no timing.
proc constant_driver {name} {
    set object [get_ports -quiet $name]
    if {$object eq ""} {
        set object [get_pins -quiet $name]
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object]] {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            return 1
        }
    }
    return 0
}
proc check_annotation {} {
    set design [ord::get_db_block]
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]
            || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        error "correlation: unreadable annotation report: $report"
    }
    set wired {}
    foreach line [lrange [split [string trim $report] \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set term [$design findBTerm $name]
        if {$term eq "NULL"} {
            set term [$design findITerm $name]
        }
        if {$term eq "NULL"} {
            error "correlation: unannotated driver $name is not in the database"
        }
        set net [$term getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && ![constant_driver $name]} {
            lappend wired $name
        }
    }
    if {[llength $wired] || $partial} {
        error "correlation: [llength $wired] wired drivers unannotated (first [lrange $wired 0 4]) and $partial in part"
    }
    puts "correlation: every wired driver annotated, $count left on constant or unwired nets"
}

# Read the final database at one corner
read_db $database
read_corner_libraries $corner
set ::clock_tree_built 1

# Read the constraints, the parasitics, then both again
read_constraints
set_propagated_clock [all_clocks]
annotate 1
read_constraints
set_propagated_clock [all_clocks]
annotate 0
check_annotation

# Write the slack of every endpoint, the worst for each pin
proc endpoint_slacks {side} {
    set worst [dict create]
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
            dict set worst $pin $slack
        }
    }
    if {![dict size $worst]} {
        error "correlation: no $side endpoint is timed"
    }
    return $worst
}
file mkdir [file dirname $table]
set handle [open $table.part w]
puts $handle "# Generated by scripts/correlation.tcl: model $model, $corner corner, [file tail $database]"
puts $handle [join {kind side endpoint slack_ns} \t]
foreach side {max min} {
    set worst [sta::worst_slack -$side]
    puts $handle [join [list worst $side - [format %.6f $worst]] \t]
    set slacks [endpoint_slacks $side]
    dict for {pin slack} $slacks {
        puts $handle [join [list endpoint $side $pin [format %.6f $slack]] \t]
    }
    puts [format "correlation: %s worst %s slack %.3f ns over %d endpoints" $model $side $worst [dict size $slacks]]
}
close $handle
file rename -force $table.part $table
puts "correlation: wrote $table"
