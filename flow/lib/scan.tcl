# Scan insertion by database edits

# Swap every plain flop for its scan twin, with scan pins left open until the chains are stitched
# The database swaps only masters with the same pins, so each flop is made anew under its own name.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^sg13g2_df(rbpq?)_([0-9]+)$} $name -> kind size]} {
            continue
        }
        set twin [$db findMaster sg13g2_sdf${kind}_$size]
        if {$twin eq "NULL"} {
            error "scan: no scan twin for $name"
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set flop [$inst getName]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $flop]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        incr swapped
    }
    if {$swapped == 0} {
        error "scan: no flop to swap"
    }
    puts "scan: swapped $swapped flops"
}

# Net on a pin, made where the pin has none
proc pin_net {inst pin} {
    set block [ord::get_db_block]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_[$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# Connect a pin to a net, leaving the net it had
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Remove a cell whose output no longer drives anything, and whatever only fed it
proc remove_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
            set driver [[lindex [$net getITerms] 0] getInst]
            remove_unloaded $driver
        }
    }
}

# Drive an output port from a net through a new buffer, in place of its tie
proc drive_port {port net buffer} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_unloaded $driver
        }
    }
    set master [[ord::get_db] findMaster $buffer]
    set inst [odb::dbInst_create $block $master scan_out_buffer_[string map {[ _ ] {}} $port]]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $port_net
}

# Order the flops of one chain as a U: south along the west half, north along the east half
proc chain_order {flops band} {
    set xs [lsort -real [lmap flop $flops { lindex $flop 1 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach flop $flops {
        lassign $flop inst x y
        if {$x < $middle} {
            lappend west $flop
        } else {
            lappend east $flop
        }
    }
    set ys [lmap flop $flops { lindex $flop 2 }]
    set top [tcl::mathfunc::max {*}$ys]
    set bottom [tcl::mathfunc::min {*}$ys]
    set keyed {}
    foreach flop $west {
        lassign $flop inst x y
        set row [expr {int(($top - $y) / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    foreach flop $east {
        lassign $flop inst x y
        set row [expr {int(($y - $bottom) / $band) + 1000000}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap key $keyed { lindex $key 2 }]
}

# Scan flops, all or those that a clock of the constraints captures on
proc scan_flops {{clock ""}} {
    set block [ord::get_db_block]
    set flops {}
    if {$clock eq ""} {
        foreach inst [$block getInsts] {
            if {[$inst findITerm SCD] ne "NULL"} {
                lappend flops $inst
            }
        }
    } else {
        foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
                lappend flops $inst
            }
        }
    }
    return $flops
}

# Stitch flops into chains by their places, chain i from scan_in[i] to scan_out[i], the first chain first
proc stitch_scan_chains {flops first count enable band buffer} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable] getNet]
    set placed {}
    foreach inst $flops {
        if {![$inst isPlaced]} {
            error "scan: [$inst getName] is not placed"
        }
        set box [$inst getBBox]
        lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    if {[llength $placed] < $count} {
        error "scan: [llength $placed] scan flops for $count chains"
    }

    # Cut the flops into strips of equal counts, west to east
    set placed [lsort -real -index 1 $placed]
    set total [llength $placed]
    for {set strip 0} {$strip < $count} {incr strip} {
        set chain [expr {$first + $strip}]
        set order [chain_order [lrange $placed [expr {$strip * $total / $count}] \
            [expr {($strip + 1) * $total / $count - 1}]] $band]

        # Keep a synchronizer's first stage off the end of a chain
        if {[string match *stage1_q* [[lindex $order end] getName]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }

        set port [$block findBTerm scan_in\[$chain\]]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_in_$chain]
            $port connect $previous
        }
        foreach inst $order {
            move_pin $inst SCE $enable_net
            move_pin $inst SCD $previous
            set previous [pin_net $inst Q]
        }
        drive_port scan_out\[$chain\] $previous $buffer
        puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
}

# Scan inputs and output ports that a net reaches through buffers and inverters, with the inversions on the way
proc scan_loads {net {inverted 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst $inverted]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> index]} {
            lappend found [list partition $inst $inverted $index]
        } elseif {[regexp {_(buf|dlygate[0-9a-z]*)_[0-9]+$} $master]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output $inverted]
            }
        } elseif {[regexp {_inv_[0-9]+$} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output [expr {!$inverted}]]
            }
        } elseif {[regexp {_and2_[0-9]+$} $master]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output $inverted]
            }
        }
    }
    return $found
}

# Walk every chain from its scan input and check that it holds every scan flop once, uninverted, and
# ends at its scan output
proc check_scan_chains {count} {
    set block [ord::get_db_block]
    set flops [llength [scan_flops]]
    set walked 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [[$block findBTerm scan_in\[$chain\]] getNet]
        set length 0
        set crossings 0
        set passes {}
        while {1} {
            set loads [scan_loads $net]
            set next [concat [lsearch -all -inline -index 0 $loads flop] [lsearch -all -inline -index 0 $loads partition]]
            if {[llength $next] > 1} {
                error "scan: chain $chain forks after $length flops"
            }
            if {![llength $next]} {
                break
            }
            lassign [lindex $next 0] kind inst inverted index
            if {$inverted} {
                error "scan: chain $chain reaches [$inst getName] inverted"
            }

            # Go on from the partition's own chain
            if {$kind eq "partition"} {
                if {[incr crossings] > $count} {
                    error "scan: chain $chain loops through [$inst getName]"
                }
                lappend passes "[$inst getName] chain $index"
                set net [[$inst findITerm scan_out\[$index\]] getNet]
                if {$net eq "NULL"} {
                    error "scan: chain $chain stops at [$inst getName] scan_out\[$index\]"
                }
                continue
            }
            incr length
            if {$length > $flops} {
                error "scan: chain $chain loops"
            }
            set net [[$inst findITerm Q] getNet]
        }
        if {[lsearch -exact [lmap load $loads { lindex $load 1 }] scan_out\[$chain\]] < 0} {
            error "scan: chain $chain ends after $length flops away from scan_out\[$chain\]"
        }
        if {[llength $passes]} {
            puts "scan: chain $chain holds $length flops of its own and passes [join $passes {, }]"
        } else {
            puts "scan: chain $chain holds $length flops"
        }
        incr walked $length
    }
    if {$walked != $flops} {
        error "scan: the chains hold $walked of $flops scan flops"
    }
}

# Stitch flops into chains that pass through the chains of hardened partitions
# Each entry of routes gives one chain, from scan_in[chain] to scan_out[chain], as {chain} for the top's
# flops alone or {chain partition index} for a segment of the top's flops and then the partition's own
# chain index. The flops are cut into strips west to east in the order of the routes, sized so that the
# chains come out of equal length with partition_length flops in each partition chain.
proc stitch_through_partitions {flops routes partition_length enable band buffer} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable] getNet]
    set placed {}
    foreach inst $flops {
        if {![$inst isPlaced]} {
            error "scan: [$inst getName] is not placed"
        }
        set box [$inst getBBox]
        lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set placed [lsort -real -index 1 $placed]
    set total [llength $placed]

    # Size the top's segments
    set through 0
    foreach route $routes {
        if {[llength $route] == 3} {
            incr through
        }
    }
    set count [llength $routes]
    set target [expr {double($total + $through * $partition_length) / $count}]
    set through_share [expr {max(1, int(round($target - $partition_length)))}]
    set alone_share [expr {($total - $through * $through_share) / double($count - $through)}]
    if {$alone_share < 1} {
        error "scan: $total flops are too few for [expr {$count - $through}] chains of the top alone"
    }

    set start 0
    set alone 0
    foreach route $routes {
        lassign $route chain partition index
        if {$partition eq ""} {
            incr alone
            set end [expr {int(round($start + $alone_share)) - 1}]
        } else {
            set end [expr {$start + $through_share - 1}]
        }
        if {$route eq [lindex $routes end]} {
            set end [expr {$total - 1}]
        }
        set order [chain_order [lrange $placed $start $end] $band]
        set start [expr {$end + 1}]

        # Keep a synchronizer's first stage off the end of the top's segment
        if {[string match *stage1_q* [[lindex $order end] getName]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }

        set port [$block findBTerm scan_in\[$chain\]]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_in_$chain]
            $port connect $previous
        }
        foreach inst $order {
            move_pin $inst SCE $enable_net
            move_pin $inst SCD $previous
            set previous [pin_net $inst Q]
        }
        set through_note ""
        if {$partition ne ""} {
            set holder [$block findInst $partition]
            if {$holder eq "NULL"} {
                error "scan: no partition $partition"
            }
            set old [[$holder findITerm scan_in\[$index\]] getNet]
            move_pin $holder scan_in\[$index\] $previous
            if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
                remove_unloaded [[lindex [$old getITerms] 0] getInst]
            }
            set previous [pin_net $holder scan_out\[$index\]]
            set through_note ", then $partition chain $index"
        }
        drive_port scan_out\[$chain\] $previous $buffer
        puts "scan: chain $chain has [llength $order] flops of the top$through_note"
    }
}
