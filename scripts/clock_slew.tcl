# Clock-path slew of the top

set root [file normalize [file dirname [info script]]/..]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set out [file normalize [setting SLEW_OUT $root/build/clock_slew]]
set modes [setting SLEW_MODES {func shift}]
set corners [setting SLEW_CORNERS {slow typ fast}]
set shown 10
file mkdir $out

# Collect every session's pins and judge them
# Each session of a mode and corner leaves its limits and pins in a file, so that this last step can judge
# them all in one table, fail on a session that left none, and give the spread at the slow corner.
if {[setting SLEW_SUMMARY 0]} {
    set missing {}
    set limits [dict create]
    set pins {}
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
                if {[lindex $fields 0] eq "limit" && [llength $fields] == 4} {
                    dict set limits $mode $corner [lindex $fields 1] [lrange $fields 2 3]
                } elseif {[lindex $fields 0] eq "pin" && [llength $fields] == 7} {
                    lappend pins [list $mode $corner {*}[lrange $fields 1 end]]
                } else {
                    close $handle
                    error "clock slew: $file has an unreadable line: $line"
                }
            }
            close $handle
        }
    }
    if {[llength $missing]} {
        puts "clock slew: FAIL, no results for [join $missing {, }]"
        exit 1
    }

    # Find the worst pin of each session, clock and level, and the pins over their limits
    set worst [dict create]
    set counts [dict create]
    set over {}
    foreach row $pins {
        lassign $row mode corner clock level kind name rise fall
        set slew [expr {max($rise, $fall)}]
        set key [list $mode $corner $clock $level]
        dict incr counts $key
        if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slew $name]
        }
        lassign [dict get $limits $mode $corner $clock] rise_limit fall_limit
        if {$rise > $rise_limit || $fall > $fall_limit} {
            lappend over [list [expr {max($rise - $rise_limit, $fall - $fall_limit)}] $mode $corner $clock $name \
                $rise $fall $rise_limit $fall_limit]
        }
    }
    puts [format "%-6s %-6s %-5s %-5s %6s %9s %9s  %s" mode corner clock level pins worst_ns limit_ns "worst pin"]
    dict for {key entry} $worst {
        lassign $key mode corner clock level
        lassign $entry slew name
        lassign [dict get $limits $mode $corner $clock] rise_limit fall_limit
        puts [format "%-6s %-6s %-5s %-5s %6d %9.3f %9.3f  %s" $mode $corner $clock $level [dict get $counts $key] \
            $slew [expr {min($rise_limit, $fall_limit)}] $name]
    }

    # Give the spread of slews at the slow corner, the worst of both modes and edges at each pin
    if {"slow" in $corners} {
        set slow [dict create]
        foreach row $pins {
            lassign $row mode corner clock level kind name rise fall
            if {$corner ne "slow"} {
                continue
            }
            set slew [expr {max($rise, $fall)}]
            if {![dict exists $slow $clock $level $name] || $slew > [dict get $slow $clock $level $name]} {
                dict set slow $clock $level $name $slew
            }
        }
        set width 0.025
        dict for {clock levels} $slow {
            dict for {level slews} $levels {
                set bins [dict create]
                dict for {name slew} $slews {
                    dict incr bins [expr {int($slew / $width)}]
                }
                set largest [tcl::mathfunc::max {*}[dict values $bins]]
                puts "clock slew: $clock, $level, slow corner, [dict size $slews] pins"
                for {set bin 0} {$bin <= [tcl::mathfunc::max {*}[dict keys $bins]]} {incr bin} {
                    set count [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
                    puts [string trimright [format "  %.3f to %.3f ns %7d %s" [expr {$bin * $width}] \
                        [expr {($bin + 1) * $width}] $count [string repeat # [expr {int(ceil(40.0 * $count / $largest))}]]]]
                }
            }
        }
    }

    if {[llength $over]} {
        puts [format "%-6s %-6s %-5s %8s %8s %8s %8s  %s" mode corner clock rise_ns fall_ns limit_r limit_f pin]
        foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 [expr {$shown - 1}]] {
            lassign $entry excess mode corner clock name rise fall rise_limit fall_limit
            puts [format "%-6s %-6s %-5s %8.3f %8.3f %8.3f %8.3f  %s" $mode $corner $clock $rise $fall $rise_limit \
                $fall_limit $name]
        }
        puts "clock slew: FAIL, [llength $over] clock-path pins over their limits in modes $modes at corners $corners"
        exit 1
    }
    puts "clock slew: PASS, [llength $pins] clock-path pins within their limits in modes $modes at corners $corners"
    exit 0
}

# Set the inputs of one session
set check_name "clock slew"
set mode [setting SLEW_MODE func]
set corner [setting SLEW_CORNER slow]
set block_sdc [setting CLOCK_SDC_DIR $root/constraints]/[setting CLOCK_SDC_LEVEL baraboo]_$mode.sdc
set stem $out/${mode}_$corner
set start [clock seconds]
file delete $stem.tsv

# Load the flat top with both levels' parasitics
source $root/scripts/flat_design.tcl
puts "clock slew: mode $mode, corner $corner, constraints $block_sdc"

# Read each clock's clock-path limits from the constraints as loaded
# The constraints are written back and read for set_max_transition -clock_path, which has no query of its own.
write_sdc $stem.sdc
set limits [dict create]
set handle [open $stem.sdc]
foreach line [split [read $handle] \n] {
    if {![string match "set_max_transition *-clock_path*" $line]} {
        continue
    }
    set value {}
    if {[regexp {^set_max_transition\s+(.*)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]\s*$} $line -> options names]} {
        set value [lsearch -all -inline -regexp $options {^[0-9.]+$}]
    }
    if {[llength $value] != 1} {
        close $handle
        error "clock slew: unreadable clock-path limit in the written constraints: $line"
    }
    set edges [expr {"-rise" in $options ? "rise" : ("-fall" in $options ? "fall" : "rise fall")}]
    foreach name $names {
        foreach edge $edges {
            dict set limits $name $edge $value
        }
    }
}
close $handle
set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
set unset {}
foreach clock $clocks {
    foreach edge {rise fall} {
        if {![dict exists $limits $clock $edge]} {
            lappend unset "$clock $edge"
        }
    }
}
if {[llength $unset]} {
    puts "clock slew: FAIL in mode $mode at $corner, $block_sdc sets no clock-path max transition for [join $unset {, }]"
    exit 1
}

# Read the slew at every pin of each clock's tree
set handle [open $stem.part w]
set rows {}
foreach clock $clocks {
    puts $handle [join [list limit $clock [dict get $limits $clock rise] [dict get $limits $clock fall]] \t]
    set sinks 0
    foreach node [clock_tree [get_clocks $clock]] {
        lassign $node pin parent kind
        set name [get_full_name $pin]
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {$rise eq "" || $fall eq ""} {
            error "clock slew: $name on the tree of $clock has no slew"
        }
        set level [expr {[lindex [split $name /] 0] in $lanes ? "lane" : "top"}]
        if {$kind eq "sink"} {
            incr sinks
        }
        lappend rows [list $clock $level $kind $name $rise $fall]
        puts $handle [join [list pin $clock $level $kind $name $rise $fall] \t]
    }
    if {$sinks == 0} {
        close $handle
        error "clock slew: the tree of $clock reaches no register or memory clock pin"
    }
    puts "clock slew: $clock has $sinks sinks, clock-path limit [dict get $limits $clock rise] ns rising,\
        [dict get $limits $clock fall] ns falling"
}
close $handle
file rename -force $stem.part $stem.tsv

# Report the worst pin of each clock and level, and the pins over their limits
puts [format "%-5s %-5s %-6s %6s %9s  %s" clock level kind pins worst_ns "worst pin"]
set worst [dict create]
set counts [dict create]
set over {}
foreach row $rows {
    lassign $row clock level kind name rise fall
    set slew [expr {max($rise, $fall)}]
    foreach key [list [list $clock $level all] [list $clock $level $kind]] {
        dict incr counts $key
        if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slew $name]
        }
    }
    set excess [expr {max($rise - [dict get $limits $clock rise], $fall - [dict get $limits $clock fall])}]
    if {$excess > 0} {
        lappend over [list $excess $clock $name $rise $fall]
    }
}
foreach key [lsort [dict keys $worst]] {
    puts [format "%-5s %-5s %-6s %6d %9.3f  %s" {*}$key [dict get $counts $key] {*}[dict get $worst $key]]
}
puts "clock slew: [llength $rows] clock-path pins, session took [expr {[clock seconds] - $start}] s"
if {[llength $over]} {
    puts [format "%-5s %8s %8s  %s" clock rise_ns fall_ns pin]
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 [expr {$shown - 1}]] {
        lassign $entry excess clock name rise fall
        puts [format "%-5s %8.3f %8.3f  %s" $clock $rise $fall $name]
    }
    puts "clock slew: FAIL in mode $mode at $corner, [llength $over] clock-path pins over their limits"
    exit 1
}
puts "clock slew: PASS in mode $mode at $corner"
