# Top global route, release 1.3

source [file dirname [info script]]/setup.tcl
open_stage 4_clock {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set design [ord::get_db_block]

# Put a diode beside each lane input and beside each gate that a lane drives
# The check here sees a lane only by its abstract, while in the merged layout a wire that crosses a lane's
# edge reaches gates on either side through metal that only the full layout shows. Each such gate gets a
# diode of its own, whatever either level routes.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global design diode_master diodes
    set diode [odb::dbInst_create $design $diode_master lane_diode_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
foreach lane [$design getInsts] {
    if {[[$lane getMaster] getName] ne "lane"} {
        continue
    }
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "global route: [$lane getName]/[[$iterm getMTerm] getName] has no shape"
            }
            add_diode $net $x [expr {$y + round(2.0 * [$design getDefUnits])}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "global route: $diodes diodes at the lanes' edges"
detailed_placement
global_connect

# Keep Metal1 wires a micron clear of the banks
# The banks' LEF gives the wide Metal1 along their edges as one obstruction, so the router can run a wire
# 0.21 um beside it, where the kit's rule M1.e asks 0.22 um.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set clearance [expr {round(1.0 * [$design getDefUnits])}]
foreach inst [$design getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        set box [$inst getBBox]
        odb::dbObstruction_create $design $metal1 [expr {[$box xMin] - $clearance}] \
            [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
    }
}

# Keep the revision cells' pairs free for their switches of Metal2 alone
# The blockages leave each selected cell one Metal2 channel across its row and keep every other net off Metal2
# and Metal3 over the pairs; the change order draws the other cells' arms and takes them out.
source [file dirname [info script]]/revision.tcl
block_revision_switches

# Route with a small capacity cut on Metal2 alone
# Larger cuts overflowed on the first floorplans (0.6, 0.5 and 0.15 as in the lane left 17,400 tracks over,
# 0.1 on Metal2 alone 10). TopMetal1 keeps all of its tracks, since it alone crosses the bank rows north to
# south, and clocks may take it too: with Metal4 as their only layer across row A, the gated clocks
# crossing it overflowed the gaps.
set_routing_layers -signal Metal1-TopMetal1 -clock Metal3-TopMetal1
set_global_routing_layer_adjustment Metal2 0.0

# Lift the long nets of late paths to the upper layers
# At 8.0 ns the first global route left the crossbar's broadcasts (a bank's forward hit into every lane's read
# data, the slot count into the residual queue) 0.18 ns short, with their wires at about 2 ns a millimetre on
# the thin layers and detours of 1.5 to 2.1 times the distance. Nets longer than 300 um on paths within
# 0.6 ns of the clock at placement are kept to Metal4 and above, where TopMetal1 has a fifth of the sheet
# resistance. The layer rule is the layout tool's own, from the make include.
estimate_parasitics -placement
set late_nets [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.6] {
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net eq ""} {
            continue
        }
        set db_net [$design findNet [get_full_name $net]]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$db_net getTermBBox]
        if {[$box dx] + [$box dy] > 300.0 * [$design getDefUnits]} {
            dict set late_nets [$db_net getName] 1
        }
    }
}
set late_nets [dict keys $late_nets]
set late_layers Metal4-TopMetal1
puts "global route: [llength $late_nets] long nets on late paths for $late_layers"
if {[info exists ::env(NET_LAYERS)] && $::env(NET_LAYERS) ne ""} {
    source $::env(NET_LAYERS)
} else {
    puts "global route: no layer rule for single nets in this tool, so the long late nets take any layer"
}

set congestion_report $block_dir/5_1_global.congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report -verbose

# Repair antennas on the global routes
# The margin keeps the ratios clear of the limit, since detailed routing lays the wires differently.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $block_dir/5_1_global.antenna.rpt

# Repair slews, setup and hold on the routes' parasitics
# Setup repair does not mend a slew, and on an early floorplan one gate drove 0.33 pF at 6.4 ns after
# global routing, so slews and loads are repaired first. Setup and hold repair can leave a weak cell on a
# long net (a restructured nand4_1 at 6 ns, a hold buffer at 1.2 ns on an SRAM address pin), so slews are
# repaired again after them. The setup margin is the mean of what the estimate by corner read kinder than
# sign-off on its 500 worst paths of release 1.2's top (0.19 ns); the tail, up to 0.69 ns at the 95th
# percentile on nets that detour, is left to the routed repair, which reads sign-off's parasitics. Hold keeps
# the clock stage's margin for the banks' pins.
set global_setup_margin 0.2
set hold_margin 0.1
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $global_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Repair again on the new routes
# The first round sees its own new nets by estimate until they are routed, and read 0.39 ns where the
# routes then gave -0.18 ns, so a second round repairs on the routes of the first.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
global_route -start_incremental
repair_timing -setup -setup_margin $global_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose
check_scan_chains 20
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
