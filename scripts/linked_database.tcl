# Linked netlist database

set root [file normalize [file dirname [info script]]/..]
source $root/$::env(DATABASE_KIT)
set netlist $::env(DATABASE_NETLIST)
set top $::env(DATABASE_TOP)
set database $::env(DATABASE_ODB)
puts "database: $netlist, top $top, kit $::env(DATABASE_KIT)"

# Read the technology, cell and memory views
foreach lef [kit_lef] {
    read_lef $lef
}
foreach liberty [kit_liberty slow] {
    read_liberty $liberty
}

# Link the netlist, which stops on any cell that the views lack
read_verilog $netlist
link_design $top
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
puts "database: $instances instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
if {$instances == 0} {
    puts "database: FAIL: the top holds no instance"
    exit 1
}

# Write to a temporary name, so that a failed run leaves no database
write_db $database.part
file rename -force $database.part $database
puts "database: wrote $database"
