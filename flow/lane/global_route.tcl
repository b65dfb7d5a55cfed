# Lane global route

source [file dirname [info script]]/setup.tcl
open_stage 4_clock {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set design [ord::get_db_block]

# Put a diode beside each gate that an input drives
# The top's wire into an input counts toward that gate's antenna ratio in the merged layout, where the
# lane's own check never sees it, so the gate is protected here whatever the top routes.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$design getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set diode [odb::dbInst_create $design $diode_master edge_diode_$diodes]
        lassign [[$iterm getInst] getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
    }
}
puts "global route: $diodes diodes on the input nets"
detailed_placement
global_connect

# Keep Metal1 wires a micron clear of the stores
# The stores' LEFs give the wide Metal1 along their edges as one obstruction, so the router can run a
# wire 0.21 um beside it, where the kit's rule M1.e asks 0.22 um.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set clearance [expr {round(1.0 * [$design getDefUnits])}]
foreach inst [$design getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbObstruction_create $design $metal1 [expr {[$box xMin] - $clearance}] \
            [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
    }
}

# Route with the capacities cut on the lower layers
# Crowding Metal2 slows detailed routing most, so its capacity is cut hardest. A cut of 0.65 left one
# gcell edge beside the bank pins a track over.
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set congestion_report $block_dir/5_1_global.congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report -verbose

# Repair antennas on the global routes
# The margin keeps the ratios clear of the limit, since detailed routing lays the wires differently.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $block_dir/5_1_global.antenna.rpt

# Repair setup and hold on the routes' parasitics
# Hold keeps the clock stage's margin for the stores' pins.
set hold_margin 0.1
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose
check_scan_chains 4
write_guides $block_dir/5_1_global.guide

estimate_parasitics -global_routing
report_stage 5_1_global
save_stage 5_1_global

# Fail on overflow, and on setup or hold missed by more than detailed routing can win back
set markers [$design findMarkerCategory "Global route"]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
    error "global route: [$markers getMarkerCount] gcell edges over capacity, listed in $congestion_report"
}
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "global route: no overflow, slack %.3f ns setup and %.3f ns hold" $setup_slack $hold_slack]
if {$setup_slack < -0.1 || $hold_slack < -0.02} {
    error "global route: timing missed by more than detailed routing can win back"
}
