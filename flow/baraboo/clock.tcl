# Top clock tree

source [file dirname [info script]]/setup.tcl
open_stage 3_place {slow fast}
set design [ord::get_db_block]
set microns [$design getDefUnits]

# Find the lanes, the banks and the clock roots
set lanes {}
set banks {}
foreach inst [$design getInsts] {
    switch [[$inst getMaster] getName] {
        lane { lappend lanes $inst }
        RM_IHPSG13_1P_512x64_c2_bm_bist { lappend banks $inst }
    }
}
if {[llength $lanes] != 4 || [llength $banks] != 8} {
    error "clock: [llength $lanes] lanes and [llength $banks] banks, where 4 and 8 are expected"
}
set root [$design findInst u_clk_root.u_cell]
set bus_root [$design findInst u_pclk_root.u_cell]
if {$root eq "NULL" || $bus_root eq "NULL"} {
    error "clock: no clock root u_clk_root or u_pclk_root"
}
set root_net [[$root findITerm X] getNet]

# Put the clock root at the pin in the south-west corner
set clock_pin [[lindex [[$design findBTerm clk] getBPins] 0] getBBox]
set core [$design getCoreArea]
set trunk_x [expr {max(([$clock_pin xMin] + [$clock_pin xMax]) / 2, [$core xMin])}]
set trunk_y [$core yMin]
$root setLocation $trunk_x $trunk_y
$root setPlacementStatus PLACED

# Lay the trunk from the root to the middle of the crossbar band
# The trunk runs north along the west edge, through the west strip and the west column, and east along
# the crossbar band between the bank rows, with buffers at most 400 um apart. It does not branch: every
# sink hangs on the tap at its end, where the tree builder takes over.
set band_bottom 0
set band_top [$core yMax]
foreach bank $banks {
    set box [$bank getBBox]
    if {[$bank getOrient] eq "MX"} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
set band_y [expr {($band_bottom + $band_top) / 2}]
set tap_x [expr {([$core xMin] + [$core xMax]) / 2}]
set trunk_step [expr {round(400.0 * $microns)}]
set trunk_length [expr {($band_y - $trunk_y) + ($tap_x - $trunk_x)}]
set stages [expr {int(ceil(double($trunk_length) / $trunk_step))}]

# Place the trunk's buffers one by one
# Each goes in after the driver of the sinks' net, so the sinks stay on the net at the trunk's end.
set net $root_net
set trunk_cells [list $root]
for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {min($trunk_length, $stage * $trunk_length / $stages)}]
    if {$along <= $band_y - $trunk_y} {
        set x $trunk_x
        set y [expr {$trunk_y + $along}]
    } else {
        set x [expr {$trunk_x + $along - ($band_y - $trunk_y)}]
        set y $band_y
    }
    set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 \
        -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
        -buffer_name clk_trunk -net_name clk_trunk]
    set buffer [$design findInst [get_full_name $buffer]]
    lappend trunk_cells $buffer
    set net [[$buffer findITerm X] getNet]
    puts [format "clock: trunk buffer %s at %.1f %.1f um" [$buffer getName] [expr {double($x) / $microns}] \
        [expr {double($y) / $microns}]]
}
set tap_net $net
set trunk_nets [lmap cell [lrange $trunk_cells 0 end-1] { [$cell findITerm X] getNet }]
puts "clock: [llength $trunk_cells] trunk cells, tap [$tap_net getName] with [llength [$tap_net getITerms]] pins"

# Keep the trunk as laid, at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach trunk_net $trunk_nets {
    $trunk_net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}
detailed_placement
set_dont_touch [lmap cell $trunk_cells { $cell getName }]
set_dont_touch [lmap trunk_net $trunk_nets { $trunk_net getName }]

# Find the gated clocks, each of which gets a tree only if it is listed
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend found [$gated getName]
            }
        }
    }
    return $found
}
set bus_net [[$bus_root findITerm X] getNet]
set gated [concat [gated_nets $tap_net] [gated_nets $bus_net]]
puts "clock: [llength $gated] gated clocks"

# Build the trees, with the layout tool's own options from the make include
# The gated trees go first, in a call of their own: built in one call with the tap, the gates were
# balanced as plain sinks and their registers came 0.4 to 1.1 ns late. Liberty's fanout limit of 8 binds
# the tree too, so a leaf cluster holds 8 sinks at most. The lanes' clock pins are sinks with the
# insertion delay of their timing views, so the tree reaches them earlier by the lanes' own latency.
set tree_options [expr {[info exists ::env(CLOCK_TREE_OPTIONS)] ? $::env(CLOCK_TREE_OPTIONS) : ""}]
set tree_cells {-sink_clustering_size 8 -sink_clustering_max_diameter 100 -root_buf sg13g2_buf_16
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}
clock_tree_synthesis -clk_nets $gated {*}$tree_cells {*}$tree_options
clock_tree_synthesis -clk_nets [list [$tap_net getName] [$bus_net getName]] {*}$tree_cells {*}$tree_options
set_propagated_clock [all_clocks]

# Delay each bank's clock to just ahead of the registers
# The banks are plain sinks of the tree. One build clocked them 0.8 ns ahead of the registers, more than
# the skew budget allows, so buffers before an early bank's A_CLK bring it up to bank_lead ahead of the
# registers' mean. That little lead is kept, since hold into the banks' data pins is long.
proc mean_register_arrival {clock} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
            continue
        }
        if {$clock ni [lmap found [get_property $pin clocks] { get_full_name $found }]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set bank_lead 0.3
set bank_step_limit 12
estimate_parasitics -placement
set bank_target [expr {[mean_register_arrival clk] - $bank_lead}]
set bank_delays {}
foreach bank $banks {
    set pin [get_pins [$bank getName]/A_CLK]
    lassign [[$bank findITerm A_CLK] getAvgXY] found pin_x pin_y
    set steps 0
    while {[get_property $pin arrival_max_rise] < $bank_target - 0.05} {
        if {[incr steps] > $bank_step_limit} {
            error "clock: [get_full_name $pin] still before [format %.3f $bank_target] ns after $bank_step_limit buffers"
        }
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [get_full_name $pin]] \
            -location [list [expr {double($pin_x) / $microns}] [expr {double($pin_y) / $microns}]] \
            -buffer_name bank_clock_delay -net_name bank_clock_delay]
        lappend bank_delays [get_full_name $buffer]
        estimate_parasitics -placement
    }
    puts [format "clock: %s at %.3f ns after %d buffers, aim %.3f ns" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] $steps $bank_target]
}
if {[llength $bank_delays]} {
    set_dont_touch $bank_delays
}
repair_clock_nets
detailed_placement

# Read the constraints again, so that port budgets count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -include_internal_latency
report_clock_latency -include_internal_latency
report_clock_arrivals

# Repair setup, then hold
# Hold into the banks needs margin, since their hold times reach about 1 ns at the slow corner.
set hold_margin 0.1
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_scan_chains 20

estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_stage 4_clock
save_stage 4_clock
