# Release 1.4's changed top, read from the spliced DEF, checked and saved

source $::env(ECO_ROOT)/flow/kit.tcl
foreach lef [kit_lef] {
    read_lef $lef
}
read_lef $::env(LANE_DIR)/lane.lef
read_def $::env(ECO_SPLICED_DEF)
set out $::env(ECO_OUT)

# Check the wiring and the antennas
set faults [check_wiring -verbose]
puts "finish: $faults wiring faults by metal alone (check_wiring)"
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
