# Top change order on the routed database

source [file dirname [info script]]/setup.tcl
open_stage 6_final {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set design [ord::get_db_block]
set microns [$design getDefUnits]
set drc_report $block_dir/6_eco.drc.rpt

# Take the fill out for the changes
remove_fillers
global_route -start_incremental

# Gate each lane's scan inputs with the scan enable
# The RTL ties a lane's scan inputs low, so the equivalence checks compare them with the layout's at
# scan_en low. The AND makes them equal there, and keeps the lanes' scan muxes still in the functional
# mode.
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set gates 0
foreach lane [$design getInsts] {
    if {[[$lane getMaster] getName] ne "lane"} {
        continue
    }
    set enable_net [[$lane findITerm scan_en] getNet]
    for {set index 0} {$index < 4} {incr index} {
        set iterm [$lane findITerm scan_in\[$index\]]
        set chain_net [$iterm getNet]
        if {[$chain_net getSigType] in {POWER GROUND} || [$chain_net getName] eq [$enable_net getName]} {
            error "eco: [$lane getName]/scan_in\[$index\] is on a supply or the enable"
        }
        if {[$chain_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$chain_net getWire]
        }
        lassign [$iterm getAvgXY] found x y
        set gate [odb::dbInst_create $design $gate_master scan_gate_[$lane getName]_$index]
        $gate setLocation $x [expr {$y + round(4.0 * $microns)}]
        $gate setPlacementStatus PLACED
        $iterm disconnect
        [$gate findITerm A] connect $chain_net
        [$gate findITerm B] connect $enable_net
        set gated [odb::dbNet_create $design scan_gated_[$lane getName]_$index]
        [$gate findITerm X] connect $gated
        $iterm connect $gated
        incr gates
    }
    if {[$enable_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$enable_net getWire]
    }
}
puts "eco: $gates scan gates at the lanes' scan inputs"
detailed_placement
global_connect
check_scan_chains 20
global_route -end_incremental
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1

# Repair the last setup misses and loads on the extracted wires
# The first full sign-off of the routed top read setup 0.53 ns worse than the flow's extraction, since
# it scales capacitance by 1.12 at the slow corner and counts coupling, and two loads of 307 and 311 fF
# over the 300 fF limit. Setup keeps 0.6 ns in hand here and the limits 15%.
set routed_setup_margin 0.6
set routed_design_args {-slew_margin 15 -cap_margin 15}
if {[info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) ne ""} {
    source $::env(ROUTED_REPAIR)
} else {
    extract_parasitics -for_timing -ext_model_file $kit_extraction_rules
    global_route -start_incremental
    repair_design {*}$routed_design_args
    repair_timing -setup -setup_margin $routed_setup_margin
    repair_timing -hold -hold_margin 0.05
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
}

# Mend the loads, slews and fanouts that the repair rounds left
# The rounds repair limits only while the nominal extraction breaks them, and left two loads that sign-off
# read at 308 and 315 fF against 300, and the scan gates gave one enable net a fanout of 11.
extract_parasitics -for_timing -ext_model_file $kit_extraction_rules
global_route -start_incremental
repair_design {*}$routed_design_args
detailed_placement
global_route -end_incremental
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1

# Route again the nets that the router left markers on, and mend the antennas of the new routes
# Repair rounds left a few TopMetal1 spacing markers over row A that later passes kept. Their wires are
# taken away and routed anew, which the router clears when it starts from an empty net, and a route laid
# anew can break an antenna rule that the repair rounds had mended.
for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set handle [open $drc_report]
    set marked [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $handle]]]
    close $handle
    set antennas [check_antennas]
    if {![llength $marked] && !$antennas} {
        break
    }
    if {[llength $marked]} {
        global_route -start_incremental
        foreach source $marked {
            set net [$design findNet [string range $source 4 end]]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
    }
    if {$antennas} {
        repair_antennas sg13g2_antennanp -ratio_margin 30
    }
    detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
    puts "eco: [llength $marked] marked nets routed anew and $antennas antenna violations mended, round $attempt"
}

# Fill the rows again and join the supplies
filler_placement $kit_fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_scan_chains 20

# Save before extraction, which drops the router's patches
save_stage 6_eco
extract_parasitics -for_timing -ext_model_file $kit_extraction_rules
report_clock_skew -include_internal_latency
report_stage 6_eco

# Fail on markers that the router left and on antenna violations
set handle [open $drc_report]
set markers [read $handle]
close $handle
set count [regexp -all -line {^\s*violation type:} $markers]
if {$count == 0 && [string trim $markers] ne ""} {
    error "eco: $drc_report holds lines that are not markers"
}
if {$count} {
    error "eco: $count markers left, listed in $drc_report"
}
if {[check_antennas -report_file $block_dir/6_eco.antenna.rpt]} {
    error "eco: antenna violations, listed in $block_dir/6_eco.antenna.rpt"
}
puts "eco: no markers and no antenna violations"
