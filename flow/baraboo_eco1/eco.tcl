# Release 1.1 functional ECO on the released top

source [file dirname [info script]]/../baraboo/setup.tcl
set start $::env(ECO_START)
set patch $::env(ECO_PATCH)
set drc_report $block_dir/6_eco1.drc.rpt
file mkdir $block_dir

# Read the released database as signed off
puts "eco1: reading $start"
read_db $start
read_corner_libraries {slow fast}
set ::clock_tree_built 1
read_constraints
set_dont_use $kit_dont_use
set_propagated_clock [all_clocks]
set design [ord::get_db_block]
set db [ord::get_db]

source $patch
puts "eco1: patch $patch: [llength $eco_cells] gates, [llength $eco_flops] flops, [llength $eco_rewires] rewired pins"

# Record the chains and the cells of the released database
puts "eco1: chains before"
check_scan_chains 20
set released {}
foreach inst [$design getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
        dict set released [$inst getName] [$inst getPlacementStatus]
    }
}

remove_fillers
global_route -start_incremental

# Nets whose pins change get their wires routed anew
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
    }
}

# Names of the database keep DEF's escapes on bus brackets
proc escaped {name} {
    return [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $name]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [escaped $name]]
    if {$net eq "NULL"} {
        error "eco1: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

# Create the patch's nets, gates and flops
foreach name $eco_new_nets {
    if {[$design findNet $name] ne "NULL"} {
        error "eco1: net $name already exists"
    }
    odb::dbNet_create $design $name
}
set added {}
foreach cell [concat $eco_cells [lmap flop $eco_flops { lrange $flop 0 3 }]] {
    lassign $cell name master_name x y
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco1: no master $master_name"
    }
    set name [escaped $name]
    if {[$design findInst $name] ne "NULL"} {
        error "eco1: instance $name already exists"
    }
    set inst [odb::dbInst_create $design $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $name
}

# Connect them, and move the changed registers' inputs onto the new cones
foreach connection $eco_connections {
    lassign $connection name pin net_name
    set net [find_net $net_name]
    [[find_inst $name] findITerm $pin] connect $net
    touch $net
}
set old_inputs {}
foreach rewire $eco_rewires {
    lassign $rewire name pin net_name
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    touch $old
    lappend old_inputs $old
    $iterm disconnect
    $iterm connect [find_net $net_name]
    touch [find_net $net_name]
    puts "eco1: $name/$pin from [$old getName] to $net_name"
}

# Stitch each new flop into its sibling's chain just ahead of it
foreach flop $eco_flops {
    lassign $flop name master x y sibling_name
    set inst [find_inst $name]
    set sibling [find_inst $sibling_name]
    set chain_in [[$sibling findITerm SCD] getNet]
    [$inst findITerm SCD] connect $chain_in
    move_pin $sibling SCD [[$inst findITerm Q] getNet]
    foreach net [list $chain_in [[$inst findITerm Q] getNet]] {
        touch $net
    }
    puts "eco1: $name stitched ahead of $sibling_name, from [$chain_in getName]"
}

# Sweep the gates that the old cones leave without loads
foreach net $old_inputs {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                touch [$input getNet]
            }
            remove_unloaded $driver
        }
    }
}
set removed {}
dict for {name status} $released {
    if {[$design findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
if {[lsort $removed] ne [lsort [lmap name $eco_swept { escaped $name }]]} {
    error "eco1: swept [lsort $removed], the patch expected [lsort $eco_swept]"
}
foreach name $removed {
    puts "eco1: removed $name"
}
set added_flops [llength $eco_flops]
puts "eco1: [llength $added] cells added ($added_flops flops), [llength $removed] removed"

# Legalize the new cells with every released cell held in place
proc lock_released {state} {
    global released
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $released $name] && [dict get $released $name] eq "PLACED"} {
            $inst setPlacementStatus [expr {$state ? "LOCKED" : "PLACED"}]
        }
    }
}
lock_released 1
detailed_placement
lock_released 0
global_connect

# Size and buffer the patch alone, on placement estimates
# Every released cell and net is held, so the repair can only resize the new cells and buffer the new nets,
# as the change order allows.
proc hold_released {state} {
    global released patch_nets
    set design [ord::get_db_block]
    foreach inst [$design getInsts] {
        if {[dict exists $released [$inst getName]]} {
            $inst setDoNotTouch $state
        }
    }
    foreach net [$design getNets] {
        if {![dict exists $patch_nets [$net getName]]} {
            $net setDoNotTouch $state
        }
    }
}
set patch_nets {}
foreach name $eco_new_nets {
    dict set patch_nets $name 1
}
set masters {}
foreach name $added {
    dict set masters $name [[[find_inst $name] getMaster] getName]
}
hold_released 1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.05
hold_released 0
lock_released 1
detailed_placement
lock_released 0

# Report what the repair changed, and fail on any change outside the patch
set repaired {}
foreach inst [$design getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] || [string match FILLER_* $name]} {
        continue
    }
    if {[dict exists $masters $name]} {
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            puts "eco1: $name resized from [dict get $masters $name] to [[$inst getMaster] getName]"
        }
        continue
    }
    lappend repaired $name
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set patch_nets [[$iterm getNet] getName] 1
        }
    }
    puts "eco1: $name ([[$inst getMaster] getName]) added by the repair"
}
foreach name $repaired {
    lappend added $name
}
foreach name [dict keys $patch_nets] {
    touch [find_net $name]
}
foreach name $added {
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    puts "eco1: $name ([[$inst getMaster] getName]) at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}
puts "eco1: [llength $repaired] repair buffers"
set handle [open $block_dir/6_eco1.added w]
puts $handle [join $added \n]
close $handle

# Route the touched nets anew
foreach name [dict keys $touched] {
    set net [$design findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco1: [dict size $touched] nets routed anew"
set handle [open $block_dir/6_eco1.nets w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
global_route -end_incremental
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1

# Route again the nets that the incremental session left without wires
# The session lost some of the nets that the repair touched, and the router takes no net without a guide, so
# each is reconnected in a session of its own to get its guide.
proc unrouted_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend found $net
        }
    }
    return $found
}
for {set attempt 1} {$attempt <= 2} {incr attempt} {
    set unrouted [unrouted_nets]
    if {![llength $unrouted]} {
        break
    }
    puts "eco1: [llength $unrouted] nets without wires, round $attempt: [lmap net $unrouted { $net getName }]"
    global_route -start_incremental
    foreach net $unrouted {
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
}
if {[llength [unrouted_nets]]} {
    error "eco1: nets without wires: [lmap net [unrouted_nets] { $net getName }]"
}

# Mend antennas of the new routes
for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set antennas [check_antennas]
    if {!$antennas} {
        break
    }
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1 \
        -or_seed $attempt
    puts "eco1: $antennas antenna violations mended, round $attempt"
}

# Fill the rows again and join the supplies
filler_placement $kit_fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
puts "eco1: chains after"
check_scan_chains 20

# Record where the new flops sit in their chains
proc chain_walk {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set order {}
    while {1} {
        set loads [scan_loads $net]
        set next [concat [lsearch -all -inline -index 0 $loads flop] [lsearch -all -inline -index 0 $loads partition]]
        if {![llength $next]} {
            return $order
        }
        lassign [lindex $next 0] kind inst inverted index
        if {$kind eq "partition"} {
            lappend order "[$inst getName] chain $index"
            set net [[$inst findITerm scan_out\[$index\]] getNet]
        } else {
            lappend order [$inst getName]
            set net [[$inst findITerm Q] getNet]
        }
    }
}
set new_flops [lmap flop $eco_flops { escaped [lindex $flop 0] }]
for {set chain 0} {$chain < 20} {incr chain} {
    set order [chain_walk $chain]
    foreach name $new_flops {
        set position [lsearch -exact $order $name]
        if {$position >= 0} {
            puts "eco1: $name is element [expr {$position + 1}] of [llength $order] in chain $chain,\
                after [lindex $order [expr {$position - 1}]], before [lindex $order [expr {$position + 1}]]"
        }
    }
}

# Save the database and report it on sign-off's parasitics
save_stage 6_eco1
block_parasitics {slow fast}
report_stage 6_eco1

# Report the worst paths into each new or rewired register at both corners
foreach name [concat [lmap flop $eco_flops { lindex $flop 0 }] [lmap rewire $eco_rewires { lindex $rewire 0 }]] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]/D]
    report_checks -to $pin -path_delay max -format end -digits 3
    report_checks -to $pin -path_delay min -format end -digits 3
}

# Fail on router markers and antenna violations
set handle [open $drc_report]
set markers [read $handle]
close $handle
set count [regexp -all -line {^\s*violation type:} $markers]
if {$count == 0 && [string trim $markers] ne ""} {
    error "eco1: $drc_report holds lines that are not markers"
}
if {$count} {
    error "eco1: $count markers left, listed in $drc_report"
}
if {[check_antennas -report_file $block_dir/6_eco1.antenna.rpt]} {
    error "eco1: antenna violations, listed in $block_dir/6_eco1.antenna.rpt"
}
puts "eco1: no markers and no antenna violations"
