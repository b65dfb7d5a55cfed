# Revision cells drawn for a change of Metal2 alone
#
# Each bit of the minor revision is a tie-high and a tie-low cell side by side, and its wire reads one of them
# (the selected cell). For a change of one metal layer to select the other cell, both cells are drawn up to
# Metal2 and the wire runs on Metal2 alone over the pair:
#   - the router reaches the selected cell through Via1 and a Metal2 channel on one track, which runs across the
#     pair's row to the row's edge on the side of the other cell's pin, with no Via2 over the pair;
#   - the other cell's output net gets Via1 on its pin and a Metal2 arm to a junction beside the channel, ending
#     a gap short of it;
#   - no other net has Metal2 or Metal3 over the pair.
# A change then cuts the channel between the selected cell's stub and the junction and fills the gap, both on
# Metal2. Blockages on Metal2 and Metal3 keep the pair free while the router works; they are taken out once the
# arms are drawn.
#
# Sizes in the database's units (nanometres): the kit's Metal2 has a width of 200, a spacing of 210 and an area
# of 0.144 um2, so a stub left on a cut-off cell is at least 720 long.

set revision_row_height 3780
set revision_metal2_width 200
set revision_metal2_space 210
set revision_stub_length 720
set revision_gap 300
set revision_column 330
set revision_edge_strip 120

# Output pin of a cell
proc revision_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "revision: [$inst getName] has no output"
}

# Return, for each bit, its cells and nets: selected and other cell, the bit's net and the other cell's net
proc revision_pairs {} {
    if {[[ord::get_db_block] getDbUnitsPerMicron] != 1000} {
        error "revision: the sizes here are in nanometres, where the database has [[ord::get_db_block] getDbUnitsPerMicron] units a micron"
    }
    set pairs {}
    dict for {bit pair} [revision_cells] {
        set chosen {}
        foreach kind {high low} {
            set inst [dict get $pair $kind]
            set output [revision_output $inst]
            set net [$output getNet]
            set loads 0
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    }
                }
            }
            dict set chosen $kind [list $inst $output $net $loads]
        }
        set selected {}
        set other {}
        foreach kind {high low} {
            lassign [dict get $chosen $kind] inst output net loads
            if {$loads > 0} {
                lappend selected $kind
            } else {
                lappend other $kind
            }
        }
        if {[llength $selected] != 1} {
            error "revision: bit $bit has [llength $selected] cells with loads, where one is selected"
        }
        lassign [dict get $chosen $selected] s_inst s_iterm s_net
        lassign [dict get $chosen $other] o_inst o_iterm o_net
        if {$o_net eq "NULL"} {
            error "revision: bit $bit's other cell [$o_inst getName] has no output net"
        }
        dict set pairs $bit [dict create kind $selected selected $s_inst other $o_inst net $s_net alt $o_net \
            alt_iterm $o_iterm]
    }
    return $pairs
}

# Pair's box: the two cells side by side in one row
proc revision_pair_box {pair} {
    set boxes [list [[dict get $pair selected] getBBox] [[dict get $pair other] getBBox]]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y0 [[lindex $boxes 0] yMin]
    if {[[lindex $boxes 1] yMin] != $y0 || $x1 - $x0 != [[lindex $boxes 0] getDX] + [[lindex $boxes 1] getDX]} {
        error "revision: [[dict get $pair selected] getName] and [[dict get $pair other] getName] are not abutted"
    }
    return [list $x0 $y0 $x1 [expr {$y0 + $::revision_row_height}]]
}

# Column of the selected cell's channel: the track 1.2 um from the cell's left edge, where the router reaches
# either cell's pin
proc revision_channel_x {pair} {
    set inst [dict get $pair selected]
    if {[$inst getOrient] ni {R0 MX}} {
        error "revision: [$inst getName] stands [$inst getOrient], where the pairs stand N or FS"
    }
    return [expr {[[$inst getBBox] xMin] + 1200}]
}

# Centre of a pin's first Metal1 rectangle that holds a Via1 with Metal1 reaching 105 and 145 from its centre
proc revision_pin_via_point {iterm} {
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    foreach box $boxes {
        if {[[$box getTechLayer] getName] ne "Metal1"} {
            continue
        }
        if {[$box getDX] >= 210 && [$box getDY] >= 290} {
            # The pairs stand N or FS, which mirrors the cell about its horizontal axis
            set cell [[$iterm getInst] getBBox]
            set x [expr {[$cell xMin] + ([$box xMin] + [$box xMax]) / 2 / 5 * 5}]
            set y_mid [expr {([$box yMin] + [$box yMax]) / 2 / 5 * 5}]
            if {[[$iterm getInst] getOrient] eq "MX"} {
                set y [expr {[$cell yMax] - $y_mid}]
            } else {
                set y [expr {[$cell yMin] + $y_mid}]
            }
            return [list $x $y]
        }
    }
    error "revision: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no rectangle for a via"
}

# Side of the channel's exit: +1 up or -1 down, towards the other cell's pin
proc revision_exit_side {pair} {
    lassign [revision_pin_via_point [dict get $pair alt_iterm]] x_other y_other
    set box [[revision_output [dict get $pair selected]] getBBox]
    set y_selected [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {$y_other > $y_selected ? 1 : -1}]
}

# Blockages on Metal2 and Metal3 over each pair, but for the selected cell's channel on the exit side
proc block_revision_switches {} {
    set design [ord::get_db_block]
    set tech [ord::get_db_tech]
    set metal2 [$tech findLayer Metal2]
    set metal3 [$tech findLayer Metal3]
    set metal1 [$tech findLayer Metal1]
    set count 0
    dict for {bit pair} [revision_pairs] {
        lassign [revision_pair_box $pair] x0 y0 x1 y1
        set xs [revision_channel_x $pair]
        set side [revision_exit_side $pair]
        set column $::revision_column
        # Metal2 over the whole pair, so that the row of pairs is closed to other nets but for the channels
        set boxes [list [list $x0 $y0 [expr {$xs - $column}] $y1] [list [expr {$xs + $column}] $y0 $x1 $y1]]
        # The channel's column beyond the selected cell's pin, away from the exit
        set pin_box [[revision_output [dict get $pair selected]] getBBox]
        if {$side > 0} {
            lappend boxes [list [expr {$xs - $column}] $y0 [expr {$xs + $column}] [expr {[$pin_box yMin] - 270}]]
        } else {
            lappend boxes [list [expr {$xs - $column}] [expr {[$pin_box yMax] + 270}] [expr {$xs + $column}] $y1]
        }
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx1 > $bx0 && $by1 > $by0} {
                odb::dbObstruction_create $design $metal2 $bx0 $by0 $bx1 $by1
                incr count
            }
        }
        odb::dbObstruction_create $design $metal3 $x0 $y0 $x1 $y1
        incr count
        # Metal1 across the pair's two ends, between the rails, so that the router cannot leave a pin on Metal1
        # for a Via1 beyond the pair (it did so where the channel pointed away from the loads). The strips
        # stand 0.12 um into each cell, where neither tie cell has Metal1.
        foreach x [list $x0 [expr {$x1 - $::revision_edge_strip}]] {
            odb::dbObstruction_create $design $metal1 $x [expr {$y0 + 400}] [expr {$x + $::revision_edge_strip}] \
                [expr {$y1 - 400}]
            incr count
        }
    }
    puts "revision: $count blockages on Metal2 and Metal3 over the revision cells"
}

# Take the blockages out: every one on Metal2 and Metal3, and the Metal1 strips within the pairs (the banks'
# Metal1 blockages stay)
proc remove_revision_blockages {} {
    set design [ord::get_db_block]
    set pairs {}
    dict for {bit pair} [revision_pairs] {
        lappend pairs [revision_pair_box $pair]
    }
    set count 0
    foreach obstruction [$design getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        set within 0
        foreach pair $pairs {
            lassign $pair x0 y0 x1 y1
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                set within 1
            }
        }
        if {[$layer getName] in {Metal2 Metal3} || ([$layer getName] eq "Metal1" && $within)} {
            odb::dbObstruction_destroy $obstruction
            incr count
        }
    }
    puts "revision: $count blockages taken out"
}

# Shapes of a net's wire: {layer x0 y0 x1 y1} for wires, {via name x y} for vias
proc revision_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            lappend shapes [list via [$via getName] [expr {([$shape xMin] + [$shape xMax]) / 2}] \
                [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
                [$shape yMax]]
        }
    }
    return $shapes
}

# Metal2 box of a via at a point
proc revision_via_metal2 {name x y} {
    set via [[ord::get_db_tech] findVia $name]
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "Metal2"} {
            return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
                [expr {$y + [$box yMax]}]]
        }
    }
    error "revision: via $name has no Metal2"
}

proc revision_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Change of each bit as routed: the selected cell's Via1, the cut and the fill on Metal2, the other cell's arm
# Fails where the router's wire does not run as the switch needs.
proc revision_switch {pair} {
    lassign [revision_pair_box $pair] x0 y0 x1 y1
    set xs [revision_channel_x $pair]
    set side [revision_exit_side $pair]
    set net [dict get $pair net]
    set name [[dict get $pair selected] getName]
    set half [expr {$::revision_metal2_width / 2}]
    set selected_box [[dict get $pair selected] getBBox]
    set via {}
    set channel {}
    foreach shape [revision_shapes $net] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - via_name vx vy
            if {![string match Via1* $via_name] && [revision_overlap [list $vx $vy [expr {$vx + 1}] \
                    [expr {$vy + 1}]] [list $x0 $y0 $x1 $y1]]} {
                error "revision: $name's wire has $via_name at $vx $vy over the pair"
            }
            if {[string match Via1* $via_name] && $vx > [$selected_box xMin] && $vx < [$selected_box xMax]
                    && $vy > $y0 && $vy < $y1} {
                if {$via ne {}} {
                    error "revision: $name's wire has more than one Via1 on its cell"
                }
                set via [list $via_name $vx $vy]
            }
        } elseif {[lindex $shape 0] eq "Metal2"} {
            lassign $shape - sx0 sy0 sx1 sy1
            if {[revision_overlap [list $sx0 $sy0 $sx1 $sy1] [list $x0 $y0 $x1 $y1]]} {
                if {$sx0 != $xs - $half || $sx1 != $xs + $half} {
                    error "revision: $name's wire has Metal2 off its channel over the pair ($sx0 $sy0 $sx1 $sy1)"
                }
                lappend channel [list $sy0 $sy1]
            }
        } elseif {[lindex $shape 0] eq "Metal1"} {
            lassign $shape - sx0 sy0 sx1 sy1
            if {[revision_overlap [list $sx0 $sy0 $sx1 $sy1] [list $x0 $y0 $x1 $y1]]
                    && ($sx0 < [$selected_box xMin] || $sx1 > [$selected_box xMax])} {
                error "revision: $name's wire has Metal1 beyond its cell ($sx0 $sy0 $sx1 $sy1)"
            }
        } elseif {[lindex $shape 0] in {Metal3 Metal4 Metal5 TopMetal1}} {
            # Upper layers over the pair would stand where the router was blocked
            lassign $shape layer sx0 sy0 sx1 sy1
            if {$layer eq "Metal3" && [revision_overlap [list $sx0 $sy0 $sx1 $sy1] [list $x0 $y0 $x1 $y1]]} {
                error "revision: $name's wire has Metal3 over the pair"
            }
        }
    }
    if {$via eq {}} {
        error "revision: $name's wire has no Via1 on its cell"
    }
    lassign $via via_name vx vy
    if {$vx != $xs} {
        error "revision: $name's Via1 stands at x $vx, off its channel at $xs"
    }
    lassign [revision_via_metal2 $via_name $vx $vy] px0 py0 px1 py1
    lappend channel [list $py0 $py1]
    # The channel must cover the column from the via's pad to the row's edge on the exit side
    if {$side > 0} {
        set need [list $py0 $y1]
    } else {
        set need [list $y0 $py1]
    }
    set reach [lindex $need 0]
    foreach span [lsort -integer -index 0 $channel] {
        lassign $span a b
        if {$a <= $reach && $b > $reach} {
            set reach $b
        }
    }
    if {$reach < [lindex $need 1]} {
        error "revision: $name's channel covers [lindex $need 0] to $reach of [lindex $need 0] to [lindex $need 1]"
    }
    # Stub left on the selected cell after a cut, the cut and the junction
    if {$side > 0} {
        set stub_end [expr {$py0 + $::revision_stub_length}]
        set cut [list [expr {$xs - $half}] $stub_end [expr {$xs + $half}] [expr {$stub_end + $::revision_metal2_space}]]
        set y_junction [expr {$stub_end + $::revision_metal2_space + $half}]
    } else {
        set stub_end [expr {$py1 - $::revision_stub_length}]
        set cut [list [expr {$xs - $half}] [expr {$stub_end - $::revision_metal2_space}] [expr {$xs + $half}] $stub_end]
        set y_junction [expr {$stub_end - $::revision_metal2_space - $half}]
    }
    lassign [revision_pin_via_point [dict get $pair alt_iterm]] xo yo
    set toward [expr {$xs > $xo ? 1 : -1}]
    set arm_end [expr {$xs - $toward * ($half + $::revision_gap + $half)}]
    if {$toward > 0} {
        set fill [list [expr {$xs - $half - $::revision_gap}] [expr {$y_junction - $half}] [expr {$xs - $half}] \
            [expr {$y_junction + $half}]]
    } else {
        set fill [list [expr {$xs + $half}] [expr {$y_junction - $half}] [expr {$xs + $half + $::revision_gap}] \
            [expr {$y_junction + $half}]]
    }
    if {$y_junction - $half < $y0 || $y_junction + $half > $y1} {
        error "revision: $name's junction at $y_junction leaves the pair's row"
    }
    return [dict create bit_net [$net getName] alt_net [[dict get $pair alt] getName] selected $name \
        other [[dict get $pair other] getName] via $via channel $xs side $side cut $cut fill $fill \
        junction $y_junction arm [list $xo $yo $arm_end] box [list $x0 $y0 $x1 $y1]]
}

# Draw the other cell's arm: Via1 on its pin, Metal2 to the junction's height, and across to the gap
proc draw_revision_arm {pair switch} {
    set tech [ord::get_db_tech]
    set net [dict get $pair alt]
    if {[$net getWire] ne "NULL"} {
        error "revision: [$net getName] is routed already"
    }
    lassign [dict get $switch arm] xo yo arm_end
    set y_junction [dict get $switch junction]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer Metal1] ROUTED
    $encoder addPoint $xo $yo
    $encoder addTechVia [$tech findVia Via1_YY]
    $encoder addPoint $xo $y_junction
    $encoder addPoint $arm_end $y_junction
    $encoder end
}

# Check one pair as drawn: the arm's shapes, and no other net on Metal2 or Metal3 over the pair
proc check_revision_pair {pair switch nets_near} {
    set name [dict get $switch selected]
    set half [expr {$::revision_metal2_width / 2}]
    lassign [dict get $switch arm] xo yo arm_end
    set y_junction [dict get $switch junction]
    set xs [dict get $switch channel]
    set arm_shapes [revision_shapes [dict get $pair alt]]
    set vias {}
    foreach shape $arm_shapes {
        if {[lindex $shape 0] eq "via"} {
            lappend vias $shape
        }
    }
    if {$vias ne [list [list via Via1_YY $xo $yo]]} {
        error "revision: [dict get $switch other]'s arm has vias $vias, where one Via1 stands on its pin"
    }
    set reach_x [expr {$arm_end + ($xs > $xo ? $half : -$half)}]
    set fill [dict get $switch fill]
    set touches 0
    foreach shape $arm_shapes {
        if {[lindex $shape 0] eq "Metal2"} {
            lassign $shape - sx0 sy0 sx1 sy1
            if {$sy0 == $y_junction - $half && $sy1 == $y_junction + $half
                    && ($sx1 == [lindex $fill 0] || $sx0 == [lindex $fill 2])} {
                set touches 1
            }
            if {[revision_overlap [list $sx0 $sy0 $sx1 $sy1] $fill]} {
                error "revision: [dict get $switch other]'s arm overlaps its gap"
            }
        }
    }
    if {!$touches} {
        error "revision: [dict get $switch other]'s arm does not end at its gap"
    }
    set box [dict get $switch box]
    foreach net $nets_near {
        if {[$net getName] in [list [dict get $switch bit_net] [dict get $switch alt_net]]} {
            continue
        }
        foreach shape [revision_shapes $net] {
            set inner $box
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via_name vx vy
                set point [list $vx $vy [expr {$vx + 1}] [expr {$vy + 1}]]
                if {([string match Via1* $via_name] && [revision_overlap $point $inner])
                        || ([string match Via2* $via_name] && [revision_overlap $point $box])} {
                    error "revision: [$net getName] has $via_name over $name's pair"
                }
            } elseif {[lindex $shape 0] in {Metal2 Metal3}} {
                lassign $shape layer sx0 sy0 sx1 sy1
                if {[revision_overlap [list $sx0 $sy0 $sx1 $sy1] [expr {$layer eq "Metal3" ? $box : $inner}]]} {
                    error "revision: [$net getName] has $layer over $name's pair"
                }
            }
        }
    }
}

# Signal nets whose wires come within a box
proc revision_nets_near {box} {
    lassign $box x0 y0 x1 y1
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set bbox [[$net getWire] getBBox]
        if {$bbox eq "NULL"} {
            continue
        }
        if {[revision_overlap [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $box]} {
            lappend found $net
        }
    }
    return $found
}

# Check every pair and return the value and the changes, as lines of a table (um): bit, the kind it reads,
# selected and other cell, the cut and the fill on Metal2, the two cells' Via1, the channel's point on the row's edge
proc check_revision_switches {} {
    set pairs [revision_pairs]
    if {[dict size $pairs] != 8} {
        error "revision: [dict size $pairs] revision bits, where 8 are drawn"
    }
    set boxes {}
    dict for {bit pair} $pairs {
        lappend boxes [revision_pair_box $pair]
    }
    set all [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
        [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
    set near [revision_nets_near $all]
    set microns [[ord::get_db_block] getDefUnits]
    set lines {}
    set value 0
    foreach bit [lsort -integer [dict keys $pairs]] {
        set pair [dict get $pairs $bit]
        set switch [revision_switch $pair]
        check_revision_pair $pair $switch $near
        if {[dict get $pair kind] eq "high"} {
            set value [expr {$value | (1 << $bit)}]
        }
        lassign [dict get $switch via] - vx vy
        lassign [dict get $switch arm] xo yo
        lassign [dict get $switch box] x0 y0 x1 y1
        set exit_y [expr {[dict get $switch side] > 0 ? $y1 : $y0}]
        set um [lmap number [concat [dict get $switch cut] [dict get $switch fill] \
                [list $vx $vy $xo $yo [dict get $switch channel] $exit_y]] {
            format %.3f [expr {$number / double($microns)}]
        }]
        lappend lines [join [list $bit [dict get $pair kind] [dict get $switch selected] [dict get $switch other] \
            {*}$um] ,]
        puts [format "revision: bit %d reads %s; a change cuts Metal2 %s and fills Metal2 %s" $bit \
            [dict get $pair kind] [join [lrange $um 0 3] { }] [join [lrange $um 4 7] { }]]
    }
    puts [format "revision: 8 switches drawn for a change of Metal2 alone, value 0x%02X" $value]
    return [list $value $lines]
}

# Draw the arms of every pair, take the blockages out and check the switches
proc draw_revision_switches {} {
    set count 0
    dict for {bit pair} [revision_pairs] {
        draw_revision_arm $pair [revision_switch $pair]
        incr count
    }
    puts "revision: $count arms drawn"
    remove_revision_blockages
    return [check_revision_switches]
}

# Write the table of changes
proc write_revision_table {path lines} {
    set handle [open $path w]
    puts $handle [join {bit reads selected other cut_x0 cut_y0 cut_x1 cut_y1 fill_x0 fill_y0 fill_x1 fill_y1
        selected_via_x selected_via_y other_via_x other_via_y exit_x exit_y} ,]
    foreach line $lines {
        puts $handle $line
    }
    close $handle
    puts "revision: table of changes in $path"
}
