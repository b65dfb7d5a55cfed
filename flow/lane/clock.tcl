# Lane clock tree

source [file dirname [info script]]/setup.tcl
open_stage 3_place {slow fast}
set design [ord::get_db_block]

# Take the stores' clock pins off the clock
# The tree builder gives macros a branch of their own, which clocked the stores about 0.15 ns ahead of
# the registers. They join a leaf of the register tree once that is built.
set stores {}
foreach inst [$design getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend stores $inst
    }
}
set clock_net [[[lindex $stores 0] findITerm A_CLK] getNet]
foreach store $stores {
    [$store findITerm A_CLK] disconnect
}

# Build the tree, with the layout tool's own options from the make include
# Liberty's fanout limit of 8 binds the tree too, so a leaf cluster holds 8 sinks at most. Clusters of
# 60 um held about three sinks each and took a seventh level. At 100 um, with the 16x buffer on the
# trunk, the routed insertion stays under the lane's 1.5 ns.
set tree_options [expr {[info exists ::env(CLOCK_TREE_OPTIONS)] ? $::env(CLOCK_TREE_OPTIONS) : ""}]
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 100 -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {*}$tree_options
set_propagated_clock [all_clocks]

# Find the leaves that the clock reaches through buffers alone, not through a clock gate
set leaves {}
foreach net [$design getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] eq [$clock_net getName]} {
        continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $loads >= 8 || ![string match *_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set ungated 1
    set upstream $net
    while {[$upstream getName] ne [$clock_net getName]} {
        set source [$upstream getFirstOutput]
        if {$source eq "NULL" || ![string match *_buf_* [[[$source getInst] getMaster] getName]]} {
            set ungated 0
            break
        }
        set upstream [[[$source getInst] findITerm A] getNet]
    }
    if {!$ungated} {
        continue
    }
    set register 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            set register 1
        }
    }
    if {$register} {
        lassign [[$driver getInst] getLocation] x y
        lappend leaves [list $net $x $y]
    }
}
if {![llength $leaves]} {
    error "clock: no ungated register leaf for the stores"
}

# Hang each store's clock pin on the nearest such leaf, one store a leaf
foreach store $stores {
    set pin [$store findITerm A_CLK]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
        error "clock: [$store getName]/A_CLK has no shape"
    }
    set best {}
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    lassign $best net distance
    $pin connect $net
    set leaves [lsearch -all -inline -not -exact -index 0 $leaves $net]
    puts [format "clock: %s/A_CLK on %s, %.1f um from its driver" [$store getName] [$net getName] \
        [expr {$distance / double([$design getDefUnits])}]]
}
repair_clock_nets
detailed_placement

# Read the constraints again, so that port budgets count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_arrivals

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
