# Clock insertion and skew of the top

set root [file normalize [file dirname [info script]]/..]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set check_name "clock report"
set corner [setting CLOCK_CORNER slow]
set block_sdc [setting CLOCK_SDC_DIR $root/constraints]/[setting CLOCK_SDC_LEVEL baraboo]_func.sdc
set insertion_budget [setting CLOCK_INSERTION_BUDGET 5.1]
set skew_budget [setting CLOCK_SKEW_BUDGET 0.6]

# Load the flat top with both levels' parasitics
source $root/scripts/flat_design.tcl
puts "clock report: mode func, corner $corner, budgets $insertion_budget ns of insertion and $skew_budget ns of skew"

# Walk the core domain's tree and read each pin's late and early arrival
# Arrivals are those of the source's rising edge, with the constraints' derates, late and early alike.
set tree [clock_tree [get_clocks clk]]
set late [dict create]
set early [dict create]
set children [dict create]
set sinks {}
foreach node $tree {
    lassign $node pin parent kind transition
    set late_arrival [get_property $pin arrival_max_$transition]
    set early_arrival [get_property $pin arrival_min_$transition]
    if {$late_arrival eq "" || $early_arrival eq ""} {
        error "clock report: [get_full_name $pin] on the tree of clk has no arrival"
    }
    dict set late $pin $late_arrival
    dict set early $pin $early_arrival
    if {$parent ne ""} {
        dict lappend children $parent $pin
    }
    if {$kind eq "sink"} {
        lappend sinks $pin
    }
}
puts "clock report: [llength $tree] pins on the tree of clk, [llength $sinks] sinks"

# Check that the walk found every register and memory clock pin on clk
set expected 0
foreach pin [all_registers -clock_pins] {
    if {"clk" in [lmap clock [get_property $pin clocks] { get_full_name $clock }]} {
        incr expected
    }
}
if {$expected != [llength $sinks]} {
    error "clock report: the tree of clk reaches [llength $sinks] sinks, where $expected register and memory clock pins are on clk"
}

# Sort the sinks into the top's registers, the banks and the lanes
set groups [dict create top {} banks {}]
foreach lane $lanes {
    dict set groups $lane {}
}
set lane_stores 0
foreach pin $sinks {
    set owner [lindex [split [get_full_name $pin] /] 0]
    set memory [get_property [get_cells -of_objects $pin] is_memory]
    if {$owner in $lanes} {
        dict lappend groups $owner $pin
        incr lane_stores $memory
    } elseif {$memory} {
        dict lappend groups banks $pin
    } else {
        dict lappend groups top $pin
    }
}
set banks [llength [dict get $groups banks]]
if {![llength [dict get $groups top]] || $banks != 8 || $lane_stores != 2 * [llength $lanes]} {
    error "clock report: [llength [dict get $groups top]] registers at the top, $banks banks and $lane_stores lane stores\
        on clk, where 8 banks and 2 stores in each lane are expected"
}

# Report the early and late ranges of the top's registers, the banks and each lane's registers and stores
puts [format "%-12s %7s %10s %10s %10s %10s" group sinks early_min early_max late_min late_max]
dict for {group pins} $groups {
    if {![llength $pins]} {
        error "clock report: no sink of clk in $group"
    }
    set group_early [lmap pin $pins { dict get $early $pin }]
    set group_late [lmap pin $pins { dict get $late $pin }]
    puts [format "%-12s %7d %10.3f %10.3f %10.3f %10.3f" $group [llength $pins] \
        [tcl::mathfunc::min {*}$group_early] [tcl::mathfunc::max {*}$group_early] \
        [tcl::mathfunc::min {*}$group_late] [tcl::mathfunc::max {*}$group_late]]
}

# Find the worst pair at each point where the tree divides
# Walking from the sinks up, each pin keeps the latest late and the earliest early arrival below it. Where a
# pin has several branches, the worst pair below it is the latest late of one branch against the earliest
# early of another, less the pin's own late minus early arrival, which both paths share.
set latest [dict create]
set earliest [dict create]
set pairs {}
for {set index [expr {[llength $tree] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $tree $index] pin parent kind
    if {$kind eq "sink"} {
        dict set latest $pin [list [dict get $late $pin] $pin]
        dict set earliest $pin [list [dict get $early $pin] $pin]
        continue
    }
    set branches {}
    if {[dict exists $children $pin]} {
        foreach child [dict get $children $pin] {
            if {[dict exists $latest $child]} {
                lappend branches [list [dict get $latest $child] [dict get $earliest $child]]
            }
        }
    }
    if {![llength $branches]} {
        continue
    }
    set by_late [lsort -real -decreasing -index {0 0} $branches]
    set by_early [lsort -real -index {1 0} $branches]
    dict set latest $pin [lindex $by_late 0 0]
    dict set earliest $pin [lindex $by_early 0 1]
    if {[llength $branches] < 2} {
        continue
    }
    if {[lindex $by_late 0] ne [lindex $by_early 0]} {
        set pair [list [lindex $by_late 0 0] [lindex $by_early 0 1]]
    } elseif {[lindex $by_late 0 0 0] - [lindex $by_early 1 1 0] >= [lindex $by_late 1 0 0] - [lindex $by_early 0 1 0]} {
        set pair [list [lindex $by_late 0 0] [lindex $by_early 1 1]]
    } else {
        set pair [list [lindex $by_late 1 0] [lindex $by_early 0 1]]
    }
    set pessimism [expr {[dict get $late $pin] - [dict get $early $pin]}]
    set skew [expr {[lindex $pair 0 0] - [lindex $pair 1 0] - $pessimism}]
    lappend pairs [list $skew $pin $pessimism {*}$pair]
}
if {![llength $pairs]} {
    error "clock report: the tree of clk never divides"
}
set pairs [lsort -real -decreasing -index 0 $pairs]

# Report the worst pairs, one for each dividing pin
puts [format "%8s %8s %8s %9s  %s" skew_ns late_ns early_ns shared_ns "divergence (late sink against early sink)"]
foreach entry [lrange $pairs 0 4] {
    lassign $entry skew pin pessimism latest_sink earliest_sink
    puts [format "%8.3f %8.3f %8.3f %9.3f  %s (%s against %s)" $skew [lindex $latest_sink 0] \
        [lindex $earliest_sink 0] $pessimism [get_full_name $pin] [get_full_name [lindex $latest_sink 1]] \
        [get_full_name [lindex $earliest_sink 1]]]
}

# Judge against the budgets
set source [lindex $tree 0 0]
lassign [dict get $latest $source] insertion insertion_sink
lassign [lindex $pairs 0] skew divergence pessimism latest_sink earliest_sink
puts [format "clock report: insertion %.3f ns at %s, budget %.2f ns" $insertion [get_full_name $insertion_sink] \
    $insertion_budget]
puts [format "clock report: skew %.3f ns, %s late at %.3f ns against %s early at %.3f ns, less %.3f ns of\
    pessimism at %s, budget %.2f ns" $skew [get_full_name [lindex $latest_sink 1]] [lindex $latest_sink 0] \
    [get_full_name [lindex $earliest_sink 1]] [lindex $earliest_sink 0] $pessimism [get_full_name $divergence] \
    $skew_budget]
set faults {}
if {$insertion > $insertion_budget} {
    lappend faults [format "insertion %.3f ns over %.2f ns" $insertion $insertion_budget]
}
if {$skew > $skew_budget} {
    lappend faults [format "skew %.3f ns over %.2f ns" $skew $skew_budget]
}
if {[llength $faults]} {
    puts "clock report: FAIL, [join $faults {, }]"
    exit 1
}
puts "clock report: PASS, insertion and skew within their budgets"
