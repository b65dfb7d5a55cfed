# Flat timing of the top

set root [file normalize [file dirname [info script]]/..]
source $root/flow/kit.tcl
foreach script [lsort [glob $root/flow/lib/*.tcl]] {
    source $script
}
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set out [file normalize [setting FLAT_OUT $root/build/flat_timing]]
set modes [setting FLAT_MODES {func shift}]
set corners [setting FLAT_CORNERS {slow fast}]
set lane_count 4
file mkdir $out

# Name of a kit corner as the parasitics files carry it
proc corner_name {corner} {
    global kit_corner
    return [string map {sg13g2_stdcell_ {}} [dict get $kit_corner $corner cells]]
}

# Collect every session's results and judge them
# Each session of a mode and corner leaves its rows in a file, so that this last step can judge them all
# in one table and fail on a session that left none.
if {[setting FLAT_SUMMARY 0]} {
    set rows {}
    set missing {}
    foreach mode $modes {
        foreach corner $corners {
            set file $out/${mode}_$corner.tsv
            if {![file exists $file]} {
                lappend missing "$mode at $corner"
                continue
            }
            set handle [open $file]
            foreach line [split [string trim [read $handle]] \n] {
                set fields [split $line \t]
                if {[llength $fields] != 7} {
                    close $handle
                    error "flat timing: $file has an unreadable line: $line"
                }
                lappend rows $fields
            }
            close $handle
        }
    }
    puts [format "%-6s %-6s %-12s %-6s %9s  %s" mode corner scope check slack_ns "worst path"]
    set misses 0
    set judged 0
    foreach row $rows {
        lassign $row mode corner scope check slack from to
        if {$slack eq "none"} {
            puts [format "%-6s %-6s %-12s %-6s %9s" $mode $corner $scope $check none]
            continue
        }
        puts [format "%-6s %-6s %-12s %-6s %9.3f  %s -> %s" $mode $corner $scope $check $slack $from $to]
        if {$scope eq "design"} {
            incr judged
            if {$slack < 0} {
                incr misses
            }
        }
    }
    if {[llength $missing]} {
        puts "flat timing: FAIL, no results for [join $missing {, }]"
        exit 1
    }
    if {$judged != 2 * [llength $modes] * [llength $corners]} {
        puts "flat timing: FAIL, $judged design-wide slacks where [expr {2 * [llength $modes] * [llength $corners]}] are expected"
        exit 1
    }
    if {$misses} {
        puts "flat timing: FAIL, $misses of $judged design-wide setup and hold slacks are negative"
        exit 1
    }
    puts "flat timing: PASS, setup and hold slack not negative in modes $modes at corners $corners"
    exit 0
}

# Inputs of one session
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set top_netlist [setting FLAT_TOP_NETLIST $root/build/baraboo/6_final.v]
set lane_netlist [setting FLAT_LANE_NETLIST $root/build/lane/6_final.v]
set top_spef [setting FLAT_TOP_PARASITICS $root/build/signoff/baraboo/parasitics]/[corner_name $corner].spef
set lane_spef [setting FLAT_LANE_PARASITICS $root/build/signoff/lane/parasitics]/[corner_name $corner].spef
set block_sdc [setting FLAT_CONSTRAINTS $root/constraints/baraboo]_$mode.sdc
set stem $out/${mode}_$corner
file delete $stem.tsv
foreach file [list $top_netlist $lane_netlist $top_spef $lane_spef $block_sdc] {
    if {![file exists $file]} {
        error "flat timing: $file is missing"
    }
}

# Check that each parasitics file describes the level it is read for
proc check_spef_design {file design} {
    set handle [open $file]
    set head [read $handle 4096]
    close $handle
    if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> name]} {
        error "flat timing: $file has no *DESIGN line"
    }
    if {$name ne $design} {
        error "flat timing: $file describes $name, not $design"
    }
}
check_spef_design $top_spef baraboo
check_spef_design $lane_spef lane

# Link the top with the lanes as logic
# No view of the lane is read, so each lane instance links to the lane's own netlist.
puts "flat timing: mode $mode, corner $corner"
puts "flat timing: top $top_netlist, lane $lane_netlist"
foreach lef [kit_lef] {
    read_lef $lef
}
foreach liberty [kit_liberty $corner] {
    read_liberty $liberty
}
read_verilog $top_netlist
read_verilog $lane_netlist
link_design -hier baraboo

# Find the lane instances, each of which the link gives a module of its own
set lanes {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    if {[string match lane* [get_property $cell ref_name]]} {
        lappend lanes [get_full_name $cell]
    }
}
set lanes [lsort $lanes]
if {[llength $lanes] != $lane_count} {
    error "flat timing: [llength $lanes] lane instances linked as logic, where $lane_count are expected"
}
puts "flat timing: lanes $lanes, [llength [get_cells [lindex $lanes 0]/*]] cells in the first"

# Read the parasitics of the top and of each lane copy
puts "flat timing: parasitics $top_spef, lanes $lane_spef"
read_spef $top_spef
foreach lane $lanes {
    read_spef -path $lane $lane_spef
}

# Fail on a driver with loads and without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "flat timing: unreadable line of the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        lappend bare $name
    }
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat timing: the annotation report gives no count of partly annotated drivers"
}
if {[llength $bare] || $partial} {
    error "flat timing: [llength $bare] loaded drivers without parasitics ([lrange $bare 0 9]), $partial partly annotated"
}
puts "flat timing: every loaded driver has parasitics"

# Constraints of the mode on the routed tree
# The port budgets count from the mean clock arrival at the registers, which leaves macros out. Sign-off
# times the top with each lane as a macro, so the lanes' registers are kept out of that mean here too, or
# every port delay would move with the lanes' share of the registers.
proc lanes_left_out {command args} {
    set found [$command {*}$args]
    if {"-clock_pins" ni $args} {
        return $found
    }
    return [lmap pin $found {
        if {[lindex [split [get_full_name $pin] /] 0] in $::lanes} {
            continue
        }
        set pin
    }]
}
set register_commands {::all_registers ::sta::all_registers}
foreach command $register_commands {
    rename $command ${command}_all
    interp alias {} $command {} lanes_left_out ${command}_all
}
set ::clock_tree_built 1
set failed [catch {read_constraints} message options]
foreach command $register_commands {
    rename $command {}
    rename ${command}_all $command
}
if {$failed} {
    return -options $options $message
}
set_propagated_clock [all_clocks]

# Endpoints of the levels: registers and memories of each lane and of the top
set top_cells {}
set lane_cells {}
foreach lane $lanes {
    dict set lane_cells $lane {}
}
foreach cell [get_cells -filter "is_sequential == 1 || is_memory == 1 || is_macro == 1" *] {
    set name [get_full_name $cell]
    set owner [lindex [split $name /] 0]
    if {[dict exists $lane_cells $owner]} {
        dict lappend lane_cells $owner $cell
    } else {
        lappend top_cells $cell
    }
}
set all_lane_cells [concat {*}[dict values $lane_cells]]
puts "flat timing: [llength $top_cells] registers and memories at the top, [llength $all_lane_cells] in the lanes"

# Worst path over selections of paths: {slack startpoint endpoint}, or none
proc worst {side selections} {
    set found none
    foreach selection $selections {
        foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$selection] {
            set slack [get_property $path slack]
            if {$found eq "none" || $slack < [lindex $found 0]} {
                set found [list $slack [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    return $found
}

# Scopes: the whole design, paths within the top, across the lanes' edges, between lanes and inside each lane
set top_from [concat $top_cells [all_inputs]]
set top_to [concat $top_cells [all_outputs]]
set scopes [list design [list {}]]
lappend scopes top [list [list -from $top_from -to $top_to]]
lappend scopes top-lanes [list [list -from $top_from -to $all_lane_cells]]
lappend scopes lanes-top [list [list -from $all_lane_cells -to $top_to]]
set between {}
foreach lane $lanes {
    set others {}
    foreach other $lanes {
        if {$other ne $lane} {
            lappend others {*}[dict get $lane_cells $other]
        }
    }
    lappend between [list -from $others -to [dict get $lane_cells $lane]]
}
lappend scopes lane-lane $between
foreach lane $lanes {
    lappend scopes $lane [list [list -from [dict get $lane_cells $lane] -to [dict get $lane_cells $lane]]]
}
set rows {}
foreach {check side} {setup max hold min} {
    foreach {scope selections} $scopes {
        lappend rows [list $scope $check {*}[worst $side $selections]]
    }
}

# Print the table and keep the rows for the summary
puts [format "%-12s %-6s %9s  %s" scope check slack_ns "worst path"]
set handle [open $stem.part w]
foreach row $rows {
    lassign $row scope check slack from to
    if {$slack eq "none"} {
        puts [format "%-12s %-6s %9s" $scope $check none]
        puts $handle [join [list $mode $corner $scope $check none - -] \t]
    } else {
        puts [format "%-12s %-6s %9.3f  %s -> %s" $scope $check $slack $from $to]
        puts $handle [join [list $mode $corner $scope $check [format %.4f $slack] $from $to] \t]
    }
}
close $handle

# Report the lanes' register clock arrivals, which the lane's views only estimate
puts [format "%-12s %10s %10s %10s" lane earliest_ns latest_ns registers]
set clock_pins [all_registers -clock_pins]
foreach lane $lanes {
    set early {}
    set late {}
    foreach pin $clock_pins {
        if {![string match $lane/* [get_full_name $pin]]} {
            continue
        }
        set arrival [get_property $pin arrival_min_rise]
        if {$arrival ne ""} {
            lappend early $arrival
            lappend late [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $early]} {
        error "flat timing: no register of $lane has a clock arrival"
    }
    puts [format "%-12s %10.3f %10.3f %10d" $lane [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
        [llength $early]]
}

# Report the clock arrivals at the top's registers by clock, which chip-level timing needs per corner
puts [format "%-12s %10s %10s %10s %10s" clock earliest_ns mean_ns latest_ns registers]
foreach clock {clk pclk} {
    set late {}
    set early {}
    foreach pin $clock_pins {
        set name [get_full_name $pin]
        if {[dict exists $lane_cells [lindex [split $name /] 0]]} {
            continue
        }
        if {$clock ni [lmap found [get_property $pin clocks] { get_full_name $found }]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            lappend late $arrival
            lappend early [get_property $pin arrival_min_rise]
        }
    }
    if {![llength $late]} {
        error "flat timing: no register of the top on $clock has a clock arrival"
    }
    puts [format "%-12s %10.3f %10.3f %10.3f %10d" $clock [tcl::mathfunc::min {*}$early] \
        [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late] [llength $late]]
}

# Keep the worst paths in full
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $stem.setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $stem.hold.rpt
file rename -force $stem.part $stem.tsv

# Judge this session
set design_rows [lsearch -all -inline -index 0 $rows design]
set misses {}
foreach row $design_rows {
    lassign $row scope check slack
    if {$slack eq "none"} {
        error "flat timing: no $check path in mode $mode at $corner"
    }
    if {$slack < 0} {
        lappend misses "$check [format %.3f $slack] ns"
    }
}
puts "flat timing: worst paths in $stem.setup.rpt and $stem.hold.rpt"
if {[llength $misses]} {
    puts "flat timing: FAIL in mode $mode at $corner, [join $misses {, }]"
    exit 1
}
puts "flat timing: PASS in mode $mode at $corner"
