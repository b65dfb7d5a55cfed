# Top change order on the routed database, 125 MHz grade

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

# Read the vias at the technology LEF's resistance in the repair's extractions
restore_cut_resistances

# Repair the last setup misses and loads on the extracted wires
# The repair extracts the wires itself, at one nominal capacitance for every corner where sign-off scales
# it by 1.12 at the slow corner, and read setup up to 0.52 ns kinder than sign-off on the top's 500 worst
# paths. Setup keeps 0.55 ns in hand for that, and the limits 15%, since sign-off read two loads of 307
# and 311 fF over the 300 fF limit after the first routed repair.
set routed_setup_margin 0.55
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
block_parasitics {slow fast}
global_route -start_incremental
repair_design {*}$routed_design_args
detailed_placement
global_route -end_incremental
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1

# Repair setup again on sign-off's parasitics
# At 8.0 ns the rounds on the layout tool's own extraction left the crossbar's broadcasts 0.04 to 0.13 ns short
# as sign-off reads them, while the rounds read them 0.25 ns in hand. This round times the wires as sign-off
# extracts them, and the nets that it changes by their global routes until they are routed again.
block_parasitics {slow fast}
report_worst_slack -max -digits 3
global_route -start_incremental
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
repair_design {*}$routed_design_args
detailed_placement
global_route -end_incremental
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1

# Route again the nets that the router left markers on, and mend the antennas of the new routes
# Repair rounds left a few TopMetal1 spacing markers over row A that later passes kept. Their wires are
# taken away and routed anew, which the router clears when it starts from an empty net, and a route laid
# anew can break an antenna rule that the repair rounds had mended. A net routed anew alone can take the
# same path again, as a scan net did with two TopMetal1 line ends 0.84 um apart over row A in four rounds
# and four seeds, so from the second round the signal nets whose wires come within 3 um of a marker are
# routed anew with it, and each round gives the router another seed.
proc nets_near_markers {report margin} {
    set design [ord::get_db_block]
    set grow [expr {round($margin * [$design getDefUnits])}]
    set units [$design getDefUnits]
    set handle [open $report]
    set text [read $handle]
    close $handle
    set boxes {}
    foreach {all x0 y0 x1 y1} [regexp -all -inline \
            {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
    }
    set found {}
    foreach net [$design getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set wire_box [[$net getWire] getBBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$wire_box xMax] >= $x0 - $grow && [$wire_box xMin] <= $x1 + $grow
                    && [$wire_box yMax] >= $y0 - $grow && [$wire_box yMin] <= $y1 + $grow} {
                lappend found [$net getName]
                break
            }
        }
    }
    puts "eco: [llength $found] nets near [llength $boxes] markers"
    return $found
}
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set handle [open $drc_report]
    set marked [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $handle]]]
    close $handle
    set antennas [check_antennas]
    if {![llength $marked] && !$antennas} {
        break
    }
    if {[llength $marked]} {
        set nets [lmap source $marked { string range $source 4 end }]
        if {$attempt > 1} {
            lappend nets {*}[nets_near_markers $drc_report 3.0]
        }
        global_route -start_incremental
        foreach name [lsort -unique $nets] {
            set net [$design findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
    }
    if {$antennas} {
        repair_antennas sg13g2_antennanp -ratio_margin 30
    }
    detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1 \
        -or_seed $attempt
    puts "eco: [llength $marked] marked nets routed anew and $antennas antenna violations mended, round $attempt"
}

# Fill the rows again and join the supplies
filler_placement $kit_fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_scan_chains 20

# Save the final database and report it on sign-off's parasitics
save_stage 6_eco
block_parasitics {slow fast}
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
