# Revision bits on a routed database after a change of Metal2

# Read the database and release 1.3's table of cuts and fills
read_db $::env(CHECK_DB)
source [file dirname [info script]]/../flow/lib13/spares.tcl
set design [ord::get_db_block]
set units [$design getDefUnits]
set expected [expr {$::env(CHECK_VALUE)}]
set flipped $::env(CHECK_FLIPPED)
set handle [open $::env(CHECK_TABLE)]
gets $handle header
set columns [split $header ,]
set rows {}
while {[gets $handle line] >= 0} {
    set row {}
    foreach name $columns value [split $line ,] {
        dict set row $name $value
    }
    lappend rows $row
}
close $handle
if {[llength $rows] != 8} {
    error "revision: the table has [llength $rows] bits, where 8 are drawn"
}

# Metal2 boxes of every signal wire that comes near a box, with their nets
proc metal2_near {box} {
    global design
    lassign $box x0 y0 x1 y1
    set found {}
    foreach net [$design getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set bbox [$wire getBBox]
        if {[$bbox xMax] < $x0 || [$bbox xMin] > $x1 || [$bbox yMax] < $y0 || [$bbox yMin] > $y1} {
            continue
        }
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        set shape [odb::dbShape]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                foreach via_box [[$shape getTechVia] getBoxes] {
                    if {[[$via_box getTechLayer] getName] eq "Metal2"} {
                        set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
                        set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
                        lappend found [list [$net getName] [expr {$cx + [$via_box xMin]}] [expr {$cy + [$via_box yMin]}] \
                            [expr {$cx + [$via_box xMax]}] [expr {$cy + [$via_box yMax]}]]
                    }
                }
            } elseif {[[$shape getTechLayer] getName] eq "Metal2"} {
                lappend found [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $found
}

# Whether boxes of one net cover a box, column by column of the database grid
proc covered {box shapes net} {
    lassign $box x0 y0 x1 y1
    set step 5
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
            set inside 0
            foreach shape $shapes {
                lassign $shape name sx0 sy0 sx1 sy1
                if {$name eq $net && $x > $sx0 && $x < $sx1 && $y > $sy0 && $y < $sy1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

proc overlaps {box shapes} {
    lassign $box x0 y0 x1 y1
    set names {}
    foreach shape $shapes {
        lassign $shape name sx0 sy0 sx1 sy1
        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
            lappend names $name
        }
    }
    return [lsort -unique $names]
}

# Read each bit's value from the cell that drives its loads, and check the switch's Metal2
set value 0
set failures 0
set cells [revision_cells]
foreach row $rows {
    set bit [dict get $row bit]
    set pair [dict get $cells $bit]
    set kind ""
    foreach cell_kind {high low} {
        set inst [dict get $pair $cell_kind]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    set kind $cell_kind
                    set bit_net [$net getName]
                }
            }
        }
    }
    if {$kind eq ""} {
        puts "FAIL  revision: bit $bit has no cell driving a load"
        incr failures
        continue
    }
    if {$kind eq "high"} {
        set value [expr {$value | (1 << $bit)}]
    }
    set cut [lmap key {cut_x0 cut_y0 cut_x1 cut_y1} { expr {round([dict get $row $key] * $units)} }]
    set fill [lmap key {fill_x0 fill_y0 fill_x1 fill_y1} { expr {round([dict get $row $key] * $units)} }]
    lassign $cut x0 y0 x1 y1
    set shapes [metal2_near [list [expr {$x0 - 2000}] [expr {$y0 - 2000}] [expr {$x1 + 2000}] [expr {$y1 + 2000}]]]
    if {$bit in $flipped} {
        set state changed
        set in_cut [overlaps $cut $shapes]
        set fill_ok [covered $fill $shapes $bit_net]
        set ok [expr {![llength $in_cut] && $fill_ok && $kind ne [dict get $row reads]}]
        set detail "cut open ([llength $in_cut] nets on it), fill [expr {$fill_ok ? {drawn on the bit's net} : {missing}}]"
    } else {
        set state "as drawn"
        set cut_ok [covered $cut $shapes $bit_net]
        set in_fill [overlaps $fill $shapes]
        set ok [expr {$cut_ok && ![llength $in_fill] && $kind eq [dict get $row reads]}]
        set detail "channel [expr {$cut_ok ? {whole} : {broken}}], gap open ([llength $in_fill] nets on it)"
    }
    puts [format "%s  revision: bit %d %s, reads %s on %s; %s" [expr {$ok ? "PASS" : "FAIL"}] $bit $state $kind \
        $bit_net $detail]
    if {!$ok} {
        incr failures
    }
}
puts [format "revision: the database reads 0x%02X, expected 0x%02X" $value $expected]
if {$value != $expected || $failures} {
    puts "FAIL  revision: $failures bits wrong"
    exit 1
}
puts "PASS  revision: every bit's switch as the table and the change give it"
