# Floorplan and scan check

set root [file normalize [file dirname [info script]]/..]
source $root/flow/kit.tcl
source $root/flow/lib/scan.tcl

set database $::env(CHECK_DB)
puts "check floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set microns [expr {double([$block getDefUnits])}]
set faults 0

proc pass {check text} {
    puts "PASS  $check: $text"
}

proc fail {check text} {
    global faults
    puts "FAIL  $check: $text"
    incr faults
}

proc um {value} {
    global microns
    return [expr {$value / $microns}]
}

proc area_of {box} {
    return [expr {[um [$box dx]] * [um [$box dy]]}]
}

# Read one setting of the flow's floorplan script, the level's own unless CHECK_FLOW names a grade's folder
set flow_dir [expr {[info exists ::env(CHECK_FLOW)] && $::env(CHECK_FLOW) ne "" ? $::env(CHECK_FLOW) : "flow/$level"}]
proc flow_setting {pattern} {
    global root flow_dir
    set file $root/$flow_dir/floorplan.tcl
    set handle [open $file]
    set text [read $handle]
    close $handle
    # A one-line file names the released script that the folder takes
    if {[string first \n $text] < 0 && [string match *.tcl $text]} {
        set handle [open [file join [file dirname $file] $text]]
        set text [read $handle]
        close $handle
    }
    if {![regexp -line $pattern $text -> value]} {
        error "check floorplan: $flow_dir/floorplan.tcl has no line like $pattern"
    }
    return $value
}

# Targets of each level
switch $level {
    lane {
        set target_utilization 0.54
        set top_layer Metal5
        set supply_layer TopMetal1
        set chain_count 4
        set pin_side north
    }
    baraboo {
        set target_utilization 0.52
        set top_layer TopMetal1
        set supply_layer TopMetal2
        set chain_count 20
        set pin_side ""
    }
    default {
        error "check floorplan: no targets for $level"
    }
}
set tolerance 0.005
set halo 5.0
set lane_channel_max 30.0
set pin_channel_min 20.0

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set partitions {}
set cell_area 0.0
set macro_area 0.0
set fill_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [area_of [$inst getBBox]]
    if {[$master getName] in $kit_fill_cells} {
        incr fill_cells
    } elseif {[$master getName] eq "lane"} {
        lappend partitions $inst
    } elseif {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set partitions [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $partitions]

# Check the utilization against the target and the flow's setting
set setting [flow_setting {^set utilization ([0-9.]+)}]
if {abs($setting - $target_utilization) > 1e-6} {
    fail utilization "the flow sizes the core at [expr {100 * $setting}]%, the target is [expr {100 * $target_utilization}]%"
}
set free_area [area_of $core]
foreach inst $partitions {
    set free_area [expr {$free_area - [area_of [$inst getBBox]]}]
}
set utilization [expr {($cell_area + $macro_area) / $free_area}]
set text [format "%.1f%% of %.0f um2 (cells %.0f um2, macros %.0f um2), target %.0f%% +-%.1f" [expr {100 * $utilization}] \
    $free_area $cell_area $macro_area [expr {100 * $target_utilization}] [expr {100 * $tolerance}]]
# A filled layout holds the tree, the repairs and any change order too, so its utilization is reported and the
# target is judged on the placed database
if {$fill_cells} {
    puts [format "NOTE  utilization: %.1f%% of %.0f um2 (cells %.0f um2 without %d fill cells, macros %.0f um2) in a filled layout, not judged; the target is judged at placement" \
        [expr {100 * $utilization}] $free_area $cell_area $fill_cells $macro_area]
} elseif {abs($utilization - $target_utilization) <= $tolerance} {
    pass utilization $text
} else {
    fail utilization $text
}

# Check the routing layers against the target and the flow's setting
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set setting [flow_setting {^set_routing_layers -signal (\S+)}]
if {$lowest eq "Metal1" && $highest eq $top_layer && $setting eq "Metal1-$top_layer"} {
    pass routing "signals on $lowest to $highest"
} else {
    fail routing "signals on $lowest to $highest (flow: $setting), target Metal1 to $top_layer"
}
set layer_faults {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply ? $layer ne $supply_layer : [[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend layer_faults "pin [$bterm getName] on $layer"
            }
        }
    }
}
if {[llength $layer_faults]} {
    fail routing "[lindex $layer_faults 0] and [expr {[llength $layer_faults] - 1}] more, against signals up to $top_layer and supplies on $supply_layer"
} else {
    pass routing "signal pins up to $top_layer, supply pins on $supply_layer"
}

# Check that every macro and partition is fixed, inside the core and clear of the others
set fixed [concat $macros $partitions]
set before $faults
foreach inst $fixed {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "[$inst getName] reaches outside the core"
    }
}
foreach inst $fixed {
    set box [$inst getBBox]
    foreach other $fixed {
        set other_box [$other getBBox]
        if {$inst ne $other && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail macros "[$inst getName] overlaps [$other getName]"
        }
    }
}
if {$faults == $before} {
    pass macros "[llength $fixed] macros and partitions fixed inside the core, none overlapping"
}

# Check the keep-outs: no row and no cell within the halo of a macro or partition
set keepout [expr {round(($halo - 0.01) * $microns)}]
set intrusions 0
foreach inst $fixed {
    set box [$inst getBBox]
    set kept [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [lindex $kept 2] && [lindex $kept 0] < [$row_box xMax] && [$row_box yMin] < [lindex $kept 3]
                && [lindex $kept 1] < [$row_box yMax]} {
            fail keepout "row [$row getName] reaches into the ${halo} um halo of [$inst getName]"
            incr intrusions
            break
        }
    }
}
if {!$intrusions} {
    pass keepout "no row within $halo um of [llength $fixed] macros and partitions"
}

# Side of the die or core that a point lies on
proc side_of {x y} {
    global die
    set distances [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
        [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    return $nearest
}

proc pin_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Check the pin sides
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    lassign [pin_centre $bterm] x y
    set side [side_of $x $y]
    if {$level eq "lane"} {
        set want north
    } elseif {[string match {sample_*} $name] || [string match {residual_*} $name]} {
        set want west
    } elseif {[string match {dec_*} $name]} {
        set want north
    } else {
        set want south
    }
    incr checked
    if {$side ne $want} {
        lappend wrong "$name on the $side edge, not the $want"
    }
}
if {$level eq "baraboo"} {
    # Clock at the south-west corner, APB and test pins on the south edge west of the lanes
    set lane_west [[[lindex $partitions 0] getBBox] xMin]
    lassign [pin_centre [$block findBTerm clk]] x y
    if {[um [expr {$x - [$die xMin]}]] > 50.0 || [side_of $x $y] ne "south"} {
        lappend wrong [format "clk at %.1f %.1f um, not at the south-west corner" [um $x] [um $y]]
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(pclk|rst_n|presetn|apb_.*|irq|scan_.*|test_mode)$} $name]} {
            lassign [pin_centre $bterm] x y
            if {$x > $lane_west} {
                lappend wrong [format "%s at x %.1f um, east of u_lane0" $name [um $x]]
            }
        }
    }
}
if {[llength $wrong]} {
    foreach line [lrange $wrong 0 9] {
        fail pins $line
    }
} else {
    pass pins "$checked signal pins on their sides"
}

# Check the lanes: one row on the south edge, u_lane0 at the west, channels of 30 um at most
if {$level eq "baraboo"} {
    set previous ""
    set row_fault 0
    foreach inst $partitions {
        set box [$inst getBBox]
        if {[$inst getOrient] ne "R0"} {
            fail lanes "[$inst getName] stands [$inst getOrient], not R0"
            set row_fault 1
        }
        if {[$box yMin] != [$core yMin]} {
            fail lanes "[$inst getName] stands off the south edge of the core"
            set row_fault 1
        }
        if {$previous ne ""} {
            set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            if {$channel < 0 || $channel > $lane_channel_max} {
                fail lanes [format "channel of %.2f um between %s and %s" $channel [$previous getName] [$inst getName]]
                set row_fault 1
            }
        }
        set previous $inst
    }
    if {!$row_fault} {
        pass lanes "[llength $partitions] lanes in a row on the south edge, west to east, channels at most $lane_channel_max um"
    }
}

# Check that every macro turns its pins to a channel
# A pin side is free if no other macro or partition, nor the core's edge, lies within the channel width
# in front of the pins.
set channel_fault 0
foreach inst $macros {
    set master [$inst getMaster]
    set pin_y {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            }
        }
    }
    set mean [expr {([tcl::mathop::+ {*}$pin_y]) / [llength $pin_y]}]
    set bottom [expr {$mean < [$master getHeight] / 2.0}]
    set orient [$inst getOrient]
    set faces_south [expr {$bottom ? $orient in {R0 MY} : $orient in {MX R180}}]
    set box [$inst getBBox]
    set reach [expr {round($pin_channel_min * $microns)}]
    if {$faces_south} {
        set front [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]
        set edge_ok [expr {[$box yMin] - $reach >= [$core yMin]}]
        set facing south
    } else {
        set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]
        set edge_ok [expr {[$box yMax] + $reach <= [$core yMax]}]
        set facing north
    }
    lassign $front front_x_min front_y_min front_x_max front_y_max
    set blocked ""
    foreach other $fixed {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < $front_x_max && $front_x_min < [$other_box xMax]
                && [$other_box yMin] < $front_y_max && $front_y_min < [$other_box yMax]} {
            set blocked [$other getName]
        }
    }
    if {!$edge_ok || $blocked ne ""} {
        fail orientation "[$inst getName] ($orient) faces its pins $facing onto [expr {$blocked ne "" ? $blocked : "the core's edge"}]"
        set channel_fault 1
    }
}
if {!$channel_fault} {
    pass orientation "[llength $macros] macros face their pins onto a channel of $pin_channel_min um or more"
}

# Clock port that a flop's clock pin traces back to, through gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# Muxes whose A1 a chain's net reaches, through the buffers, inverters and gates that the flow's walk passes
proc mux_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output "NULL"
        if {[regexp {_mux2_[0-9]+$} $master] && [[$iterm getMTerm] getName] eq "A1"} {
            lappend found $inst
        } elseif {[regexp {_(buf|dlygate[0-9a-z]*|and2)_[0-9]+$} $master]} {
            set output [[$inst findITerm X] getNet]
        } elseif {[regexp {_inv_[0-9]+$} $master]} {
            set output [[$inst findITerm Y] getNet]
        }
        if {$output ne "NULL"} {
            lappend found {*}[mux_loads $output]
        }
    }
    return $found
}

# Why a mux's select is not scan_en or a copy of it, or nothing where it is
# Repair builds the enable's tree of inverter pairs as well as buffers, so inverters are passed and counted, and
# a select that arrives inverted fails.
proc enable_fault {net} {
    set inverters {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return "is open"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$bterm getName] ne "scan_en"} {
                return "comes from the port [$bterm getName]"
            }
            if {[llength $inverters] % 2} {
                return "is scan_en inverted, through [join $inverters {, }]"
            }
            return ""
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "is undriven ([$net getName])"
        }
        set master [[$driver getMaster] getName]
        if {[regexp {_inv_[0-9]+$} $master]} {
            lappend inverters [$driver getName]
        } elseif {![regexp {_(buf|dlygate[0-9a-z]*)_[0-9]+$} $master]} {
            return "is driven by $master [$driver getName]"
        }
        set net [[$driver findITerm A] getNet]
    }
    return "passes more than 64 buffers and inverters"
}

# Judge a mux that a chain reaches on A1: {element FLOP} where it is a scan mux before a plain flop, {functional
# REASON} where its select is not scan_en, {broken REASON} where it is on scan_en but drives anything else
proc scan_mux {mux} {
    set fault [enable_fault [[$mux findITerm S] getNet]]
    if {$fault ne ""} {
        return [list functional "[$mux getName], whose S $fault"]
    }
    set output [$mux findITerm X]
    set net [$output getNet]
    set loads {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set load $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads "the port [$bterm getName]"
        }
    }
    if {[llength $loads] == 1 && [info exists load] && [[$load getMTerm] getName] eq "D"} {
        set flop [$load getInst]
        if {[$flop findITerm SCD] eq "NULL" && [$flop findITerm CLK] ne "NULL" && [$flop findITerm Q] ne "NULL"} {
            return [list element $flop]
        }
    }
    return [list broken "the scan mux [$mux getName], whose X drives [expr {[llength $loads] ? [join $loads {, }] : {nothing}}], not the D of one plain flop alone"]
}

# Check the scan chains: their count, the domain of each and the partitions that they pass
# A chain may also hold a plain flop behind a scan mux, which a change in metal stitches in from the spares.
set flops [scan_flops]
set seen 0
set chain_fault 0
set muxed {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail scan "no scan_in\[$chain\]"
        set chain_fault 1
        continue
    }
    set net [$port getNet]
    set length 0
    set elements 0
    set domains {}
    set passes {}
    set ended 0
    set reasons {}
    set broken ""
    while {$length <= [llength $flops] && $elements <= [llength $flops]} {
        set loads [scan_loads $net]
        set next [concat [lsearch -all -inline -index 0 $loads flop] [lsearch -all -inline -index 0 $loads partition]]
        set reasons {}
        foreach mux [mux_loads $net] {
            lassign [scan_mux $mux] verdict value
            if {$verdict eq "element"} {
                lappend next [list element $value 0 $mux]
            } elseif {$verdict eq "functional"} {
                lappend reasons $value
            } else {
                set broken $value
            }
        }
        if {$broken ne ""} {
            break
        }
        if {[llength $next] != 1} {
            set ended [expr {[lsearch -exact [lmap load $loads { lindex $load 1 }] scan_out\[$chain\]] >= 0}]
            if {[llength $next] > 1} {
                set ended 0
            }
            break
        }
        lassign [lindex $next 0] kind inst inverted index
        if {$kind eq "partition"} {
            lappend passes "[$inst getName]/$index"
            set net [[$inst findITerm scan_out\[$index\]] getNet]
            if {$net eq "NULL"} {
                break
            }
            continue
        }
        set domain [clock_root $inst]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        if {$kind eq "element"} {
            dict lappend muxed $chain "[$inst getName] behind [$index getName]"
            incr elements
        } else {
            incr length
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    incr seen $length
    if {$broken ne ""} {
        fail scan "chain $chain reaches $broken"
        set chain_fault 1
        continue
    }
    if {$elements} {
        puts "NOTE  scan: chain $chain holds $elements plain [expr {$elements == 1 ? "flop" : "flops"}] behind a scan mux: [join [dict get $muxed $chain] {, }]"
    }
    if {!$ended} {
        set beside [expr {[llength $reasons] ? ", it reaches [join $reasons {; }]" : ""}]
        fail scan "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]$beside"
        set chain_fault 1
        continue
    }
    if {$level eq "baraboo"} {
        set want_domain [expr {$chain == 0 ? "pclk" : "clk"}]
        set want_passes {}
        if {$chain >= 1 && $chain <= 16} {
            set want_passes [list "u_lane[expr {($chain - 1) / 4}]/[expr {($chain - 1) % 4}]"]
        }
    } else {
        set want_domain clk
        set want_passes {}
    }
    if {$domains ne [list $want_domain] || $passes ne $want_passes} {
        fail scan "chain $chain holds flops of [join $domains {, }] and passes {$passes}, expected $want_domain and {$want_passes}"
        set chain_fault 1
    }
}
if {[$block findBTerm scan_in\[$chain_count\]] ne "NULL"} {
    fail scan "more than $chain_count scan inputs"
    set chain_fault 1
}
if {$seen != [llength $flops]} {
    fail scan "the chains hold $seen of [llength $flops] scan flops"
    set chain_fault 1
}
if {!$chain_fault} {
    set behind ""
    if {[dict size $muxed]} {
        set counts [lmap {chain cells} $muxed { string cat "[llength $cells] in chain $chain" }]
        set behind ", and plain flops behind a scan mux: [join $counts {, }]"
    }
    pass scan "$chain_count chains in order by domain and partition, $seen scan flops$behind"
}

# Check the spare pool: count and mix of the clusters, the cells that a change in metal used, tied inputs and
# open outputs of the others, and the greatest distance
# CHECK_SPARES gives the clusters and the greatest distance in um that the plan sets; without it the level
# holds no spare cell.
set spare_mix {sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_nand3_1 1 sg13g2_nor3_1 1 sg13g2_a21oi_1 1 sg13g2_inv_1 2
    sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_4 1 sg13g2_dfrbp_1 1 sg13g2_tielo 3}
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> index]} {
        dict lappend clusters $index $inst
    }
}
set spare_target [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : ""}]
if {$spare_target eq ""} {
    if {[dict size $clusters]} {
        fail spares "[dict size $clusters] spare clusters in a level that has no pool"
    } else {
        pass spares "no spare cells, the level has no pool"
    }
} else {
    lassign $spare_target want_clusters want_distance
    set before $faults
    if {[dict size $clusters] != $want_clusters} {
        fail spares "[dict size $clusters] spare clusters, the plan sets $want_clusters"
    }
    set centres {}
    set spare_cells 0
    set spare_area 0.0
    set held 0
    set free_flops 0
    set used_cells 0
    dict for {index cells} $clusters {
        set mix {}
        set ties {}
        set x_sum 0.0
        set y_sum 0.0
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            dict incr mix $master
            set box [$inst getBBox]
            set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
            set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
            set spare_area [expr {$spare_area + [area_of $box]}]
            incr spare_cells
            if {$master eq "sg13g2_tielo"} {
                lappend ties $inst
            }
            if {[$inst isDoNotTouch]} {
                incr held
            } elseif {$master eq "sg13g2_dfrbp_1"} {
                incr free_flops
            } else {
                fail spares "[$inst getName] is not held from repair"
            }
        }
        lappend centres [list [expr {$x_sum / [llength $cells]}] [expr {$y_sum / [llength $cells]}]]
        foreach {master count} $spare_mix {
            if {![dict exists $mix $master] || [dict get $mix $master] != $count} {
                fail spares "cluster $index holds [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}] $master, the mix has $count"
            }
        }
        if {[dict size $mix] != [llength $spare_mix] / 2} {
            fail spares "cluster $index holds cells outside the mix: [dict keys $mix]"
        }

        # Sort the cells into used and spare: a used cell has an input off the cluster's ties or an output with a
        # load, a spare one has every input on a tie of the cluster and no output loaded
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            set inputs {}
            set outputs {}
            set used 0
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                set net [$iterm getNet]
                if {[$iterm isInputSignal]} {
                    if {$master eq "sg13g2_dfrbp_1" && $pin eq "CLK"} {
                        if {[clock_root $inst] ne "clk"} {
                            fail spares "[$inst getName]/CLK is not on clk"
                        }
                        continue
                    }
                    set driver ""
                    if {$net ne "NULL"} {
                        foreach other [$net getITerms] {
                            if {[$other isOutputSignal]} {
                                set driver [$other getInst]
                            }
                        }
                    }
                    if {$driver eq "" || $driver ni $ties} {
                        set used 1
                    }
                    lappend inputs $pin $net $driver
                } elseif {[$iterm isOutputSignal]} {
                    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                    if {$inst in $ties} {
                        if {$loads > 8} {
                            fail spares "[$inst getName] drives $loads inputs, over the fanout limit of 8"
                        }
                        if {$net ne "NULL"} {
                            foreach other [$net getITerms] {
                                if {[$other getInst] ni $cells} {
                                    fail spares "[$inst getName] drives [[$other getInst] getName] outside its cluster"
                                }
                            }
                        }
                    } elseif {$loads} {
                        set used 1
                    }
                    lappend outputs $pin $net $loads
                }
            }
            if {!$used || $inst in $ties} {
                continue
            }

            # List a used cell, then check that it has left no input on a tie and drives a load
            incr used_cells
            set connections {}
            foreach {pin net driver} $inputs {
                lappend connections "$pin [expr {$net eq "NULL" ? "open" : [$net getName]}]"
            }
            foreach {pin net loads} $outputs {
                lappend connections "$pin [expr {$net eq "NULL" ? "open" : "[$net getName] ($loads [expr {$loads == 1 ? "load" : "loads"}])"}]"
            }
            puts "NOTE  spares: [$inst getName] ($master) is used: [join $connections {, }]"
            foreach {pin net driver} $inputs {
                if {$net eq "NULL"} {
                    fail spares "[$inst getName]/$pin is open on a used cell"
                    continue
                }
                # The pool's ties alone count, because a scan flop's reset may sit on a tie-high of the design
                if {($driver ne "" && [regexp {^spare_[0-9]+_tie[0-9]+$} [$driver getName]]) || [regexp {^spare_[0-9]+_tied} [$net getName]]} {
                    fail spares "[$inst getName]/$pin is left on the tie net [$net getName] of a used cell"
                }
                set ported 0
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} {
                        set ported 1
                    }
                }
                if {$driver eq "" && !$ported} {
                    fail spares "[$inst getName]/$pin is on the undriven net [$net getName]"
                }
            }
            # A used flop may leave Q_N open
            foreach {pin net loads} $outputs {
                if {!$loads && !($master eq "sg13g2_dfrbp_1" && $pin eq "Q_N")} {
                    fail spares "[$inst getName]/$pin drives no load on a used cell"
                }
            }
        }
    }

    # Greatest distance from a standard cell to its nearest cluster
    set greatest 0.0
    set farthest ""
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $kit_fill_cells || [regexp {^spare_[0-9]+_} [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest ""
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        incr cells
        if {$nearest ne "" && $nearest > $greatest} {
            set greatest $nearest
            set farthest [$inst getName]
        }
    }
    set greatest [um $greatest]
    if {$greatest > $want_distance} {
        fail spares [format "%s lies %.0f um from its nearest cluster, the plan allows %.0f" $farthest $greatest $want_distance]
    }
    if {$faults == $before} {
        set state [expr {$used_cells ? "$used_cells used, the others' inputs tied and outputs open" : "inputs tied, outputs open"}]
        pass spares [format "%d clusters of the mix, %d cells, %.0f um2 (%.2f%% of %d cells by count), %s, %d held and %d flops free for the tree; greatest distance %.0f um (%s), the plan allows %.0f" \
            [dict size $clusters] $spare_cells $spare_area [expr {100.0 * $spare_cells / $cells}] $cells $state $held $free_flops \
            $greatest $farthest $want_distance]
    }
}

# Check the revision cells: eight abutted pairs of tie-high and tie-low, each bit reading one of its pair
# CHECK_REVISION turns the check on, and CHECK_REVISION_VALUE gives the value that the cells draw, 0x01 unless
# set, so that a change in metal can select the other cell of a bit; without CHECK_REVISION the level holds none.
set revision {}
foreach inst [$block getInsts] {
    if {[regexp {u_revision\.g_bit\\?\[([0-9]+)\\?\]\.u_(high|low)$} [$inst getName] -> bit kind]} {
        dict set revision $bit $kind $inst
    }
}
set revision_target [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : ""}]
if {$revision_target eq ""} {
    if {[dict size $revision]} {
        fail revision "[dict size $revision] revision bits in a level that has none"
    } else {
        pass revision "no revision cells, the level has none"
    }
} else {
    set before $faults
    set value 0
    set revision_target 0x01
    if {[info exists ::env(CHECK_REVISION_VALUE)] && $::env(CHECK_REVISION_VALUE) ne ""} {
        set revision_target $::env(CHECK_REVISION_VALUE)
    }
    if {![string is integer -strict $revision_target] || $revision_target < 0 || $revision_target > 0xFF} {
        fail revision "CHECK_REVISION_VALUE is $revision_target, not a value of 8 bits"
        set revision_target 0x01
    }
    if {[dict size $revision] != 8} {
        fail revision "[dict size $revision] revision bits, where 8 are drawn"
    }
    dict for {bit pair} $revision {
        if {![dict exists $pair high] || ![dict exists $pair low]} {
            fail revision "bit $bit lacks a cell of its pair"
            continue
        }
        set high [dict get $pair high]
        set low [dict get $pair low]
        set high_box [$high getBBox]
        set low_box [$low getBBox]
        if {[$high_box yMin] != [$low_box yMin] || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
            fail revision "bit $bit: its tie-high and tie-low do not abut"
        }
        set read {}
        foreach {kind inst} [list high $high low $low] {
            if {![$inst isDoNotTouch]} {
                fail revision "[$inst getName] is not held from repair"
            }
            set loads 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                }
            }
            if {$loads == 1} {
                lappend read $kind
            } elseif {$loads > 1} {
                fail revision "[$inst getName] drives $loads loads"
            }
        }
        set selected [expr {($revision_target >> $bit) & 1 ? "high" : "low"}]
        if {[llength $read] != 1} {
            fail revision "bit $bit reads [llength $read] cells of its pair"
            continue
        }
        if {$read eq "high"} {
            set value [expr {$value | (1 << $bit)}]
        }
        if {$read ne $selected} {
            fail revision [format "bit %d reads its tie-%s, the revision 0x%02X selects the tie-%s" $bit $read $revision_target $selected]
        }
    }
    if {$value != $revision_target} {
        fail revision [format "the cells draw 0x%02X, the revision is 0x%02X" $value $revision_target]
    }
    if {$faults == $before} {
        pass revision [format "8 abutted pairs held from repair, each bit reading one cell of its pair, 0x%02X" $value]
    }
}

if {$faults} {
    puts "check floorplan: $level FAILED, $faults faults"
    exit 1
}
puts "check floorplan: $level passed"
