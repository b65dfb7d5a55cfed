# Top change order, release 1.6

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

# Repair timing and limits on sign-off's reading of the routed wires, as the route stage does
set routed_setup_margin 0.05
set routed_hold_margin 0.02
routed_rounds 3 $routed_setup_margin $routed_hold_margin {-slew_margin 15 -cap_margin 15} $drc_report TopMetal1

# Mend the antennas that OpenROAD's check finds, which sign-off runs
mend_signoff_antennas $drc_report TopMetal1

# Repair once more on sign-off's reading, and mend the antennas that the repair leaves
# The antenna diodes' legalization moves cells and routes their nets anew after the rounds, which can cost setup
# and load limits that the rounds had met.
routed_rounds 3 $routed_setup_margin $routed_hold_margin {-slew_margin 15 -cap_margin 15} $drc_report TopMetal1
mend_signoff_antennas $drc_report TopMetal1
signoff_reading
puts [format "eco: after the last repair setup %.3f ns, hold %.3f ns, %d limit violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [limit_violations]]

# Route the nets at markers anew below TopMetal1 and mend antennas, each attempt with another seed
# The last markers lie on TopMetal1 over the banks' SRAMs, as in the route stage, and routing the nets near them
# anew as well spread them (1 marker, then 5), so a net once marked keeps to Metal1 to Metal5 by the layout
# tool's rule for single nets, and only the marked nets are routed anew.
set late_nets {}
set late_layers Metal1-Metal5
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
        set late_nets [lsort -unique [concat $late_nets $nets]]
        if {![info exists ::env(NET_LAYERS)] || $::env(NET_LAYERS) eq ""} {
            error "eco: no layer rule for single nets in this tool, so the marked nets cannot be kept off TopMetal1"
        }
        source $::env(NET_LAYERS)
        global_route -start_incremental
        foreach name $nets {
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
    puts "eco: [llength $marked] marked nets routed anew on $late_layers and $antennas antenna violations mended, round $attempt"
}

# Draw the revision cells' arms, take their blockages out and check the switches
# Each bit can then select its other cell by a change of Metal2 alone, listed in the table.
source [file dirname [info script]]/revision.tcl
lassign [draw_revision_switches] revision_value revision_lines
write_revision_table $block_dir/6_eco.revision.csv $revision_lines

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
