# Release 1.3's routed top, read for the change: pin boxes and the revision cells' blockages

read_db $::env(ECO_START)
set design [ord::get_db_block]
set out $::env(ECO_SURVEY)

# Write each standard cell pin's box, for the pruning of wires that lose a pin
set handle [open $out/pins.txt w]
foreach inst [$design getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set box [$iterm getBBox]
        if {[$box dx] == 0} {
            continue
        }
        puts $handle [list [$inst getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
close $handle

# Write release 1.3's blockages over the revision pairs, as its global route made them
foreach script {spares} {
    source flow/lib13/$script.tcl
}
source flow/baraboo_13/revision.tcl
set before [llength [$design getObstructions]]
block_revision_switches
set handle [open $out/revision_blockages.txt w]
set index 0
foreach obstruction [$design getObstructions] {
    if {[incr index] <= $before} {
        continue
    }
    set box [$obstruction getBBox]
    puts $handle [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $handle
puts "survey: pin boxes and [expr {$index - $before}] revision blockages written to $out"
