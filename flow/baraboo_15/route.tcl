# Top detailed route, release 1.5

source [file dirname [info script]]/setup.tcl
open_stage 5_1_global {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Fill the rows ahead of the wires
# Plain fill cells alone, since the kit's decap cells break the Metal1 spacing rule M1.b beside some
# neighbours.
filler_placement $kit_fill_cells
global_connect
check_placement -verbose

# Route the wires
set_routing_layers -signal Metal1-TopMetal1 -clock Metal3-TopMetal1
set drc_report $block_dir/5_2_route.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1

# Repair timing and limits on sign-off's reading of the routed wires
# The reading is sign-off's own extraction for each corner, so the margins keep only what a repaired net may
# lose once it is routed again, and no allowance for a kinder reading.
set routed_setup_margin 0.05
set routed_hold_margin 0.02
routed_rounds 3 $routed_setup_margin $routed_hold_margin {-slew_margin 15 -cap_margin 15} $drc_report TopMetal1

# Route the nets at the router's last markers anew below TopMetal1, each attempt with another seed
# The router's last markers lie on TopMetal1 over the banks' SRAMs, where the macros' obstructions take the tracks,
# so a net once marked keeps to Metal1 to Metal5 by the layout tool's rule for single nets.
set design [ord::get_db_block]
set late_nets {}
set late_layers Metal1-Metal5
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set handle [open $drc_report]
    set marked [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $handle]]]
    close $handle
    if {![llength $marked]} {
        break
    }
    set nets [lmap source $marked { string range $source 4 end }]
    set late_nets [lsort -unique [concat $late_nets $nets]]
    if {![info exists ::env(NET_LAYERS)] || $::env(NET_LAYERS) eq ""} {
        error "route: no layer rule for single nets in this tool, so the marked nets cannot be kept off TopMetal1"
    }
    source $::env(NET_LAYERS)
    remove_fillers
    global_route -start_incremental
    foreach name $nets {
        set net [$design findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    filler_placement $kit_fill_cells
    global_connect
    detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1 \
        -or_seed $attempt
    puts "route: [llength $nets] nets at markers routed anew on $late_layers, attempt $attempt"
}

# Save the stage and report it on sign-off's parasitics
save_stage 5_2_route
report_stage 5_2_route

# Fail on markers that the router left and on antenna violations
set handle [open $drc_report]
set markers [read $handle]
close $handle
set count [regexp -all -line {^\s*violation type:} $markers]
if {$count == 0 && [string trim $markers] ne ""} {
    error "route: $drc_report holds lines that are not markers"
}
if {$count} {
    error "route: $count markers left, listed in $drc_report"
}
if {[check_antennas -report_file $block_dir/5_2_route.antenna.rpt]} {
    error "route: antenna violations, listed in $block_dir/5_2_route.antenna.rpt"
}
puts "route: no markers and no antenna violations"
