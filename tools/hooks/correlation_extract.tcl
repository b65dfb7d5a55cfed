# Extraction of the routed wires by the layout tool's own command

# Extract as the routed repair does, which adds -selective to the options of its stage
# The calling script sets correlation_scale, the capacitance of its corner over the nominal, 1 for none.
set options [list -for_timing -selective -ext_model_file $::kit_extraction_rules]

# Scale the side that the corner times
# -roughly raises late capacitance by its share and lowers early capacitance by half of it, so a slow corner
# gives its share for setup, and a fast corner twice its share for hold.
if {$::correlation_scale > 1.0} {
    lappend options -roughly [format %.4f [expr {$::correlation_scale - 1.0}]]
} elseif {$::correlation_scale < 1.0} {
    lappend options -roughly [format %.4f [expr {2.0 * (1.0 - $::correlation_scale)}]]
}
puts "correlation extraction: extract_parasitics $options"
extract_parasitics {*}$options
