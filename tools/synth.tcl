# Synthesis of one level

set root [file normalize [file dirname [info script]]/..]

# Kit description, the product's unless the level names another
set kit flow/kit.tcl
if {[info exists ::env(SYNTH_KIT)] && $::env(SYNTH_KIT) ne ""} {
    set kit $::env(SYNTH_KIT)
}
source $root/$kit

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set_thread_count $::env(SYNTH_THREADS)
puts "synthesis: $top to $netlist, kit $kit"

# Libraries, memories last since the first sets the units
foreach liberty [kit_liberty slow] {
    read_liberty $liberty
}
read_lef $kit_tech_lef
set_dont_use $kit_dont_use
set_tie_cells -high $kit_tie_high -low $kit_tie_low

# Keep every register of the text, in its own polarity, so that sign-off's register pairing and the
# equivalence check see them as written.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources, with hardened blocks as instances
set sources {}
set list [open $::env(SYNTH_SOURCES)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend sources $root/$line
    }
}
close $list
set blocks {}
foreach block $::env(SYNTH_BLOCKS) {
    lappend blocks -blackbox $block
}
# Parameters of the top, as NAME=VALUE words
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $top {*}$parameters {*}$blocks {*}$sources

# Constraints, which read the sign-off helpers
read_sdc -read_dir /opt/signoff $root/$::env(SYNTH_SDC)

synthesize -stages [file rootname $netlist]_stages
report_results
report_cell_usage > [file rootname $netlist].cells.rpt
report_checks -path_count 5 > [file rootname $netlist].timing.rpt
write_netlist $netlist
