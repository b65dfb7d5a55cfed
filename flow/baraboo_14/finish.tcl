# Release 1.4's changed top, read from the spliced DEF, checked and saved

source $::env(ECO_ROOT)/flow/kit.tcl
foreach lef [kit_lef] {
    read_lef $lef
}
read_lef $::env(LANE_DIR)/lane.lef
read_def $::env(ECO_SPLICED_DEF)
set out $::env(ECO_OUT)

# Keep release 1.3's layer settings in the database; the change itself stayed on Metal1 to Metal4
set_routing_layers -signal Metal1-TopMetal1 -clock Metal3-TopMetal1

# Hold the spare and revision cells from repair again, as release 1.3's database held them, since a DEF
# carries no such mark
source $::env(ECO_ROOT)/flow/lib13/spares.tcl
set design [ord::get_db_block]
foreach inst [spare_cells] {
    $inst setDoNotTouch 1
}
foreach net [$design getNets] {
    if {[regexp {^spare_[0-9]+_tied[0-9]+$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}
hold_revision_cells

# Check the antennas
set antennas [check_antennas -report_file $out/6_eco14.antenna.rpt]
check_placement -verbose

# Save the database, a DEF for the other tools and a netlist
write_db $out/6_eco14.odb
write_def $out/6_eco14.def
write_verilog $out/6_eco14.v
puts "finish: wrote $out/6_eco14.odb, .def and .v"
if {$antennas} {
    error "finish: $antennas antenna violations, listed in $out/6_eco14.antenna.rpt"
}
