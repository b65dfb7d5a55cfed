# Layer range of single nets, by the layout tool's own rule

# Keep the nets in late_nets to late_layers, through the buffers that later repairs put on them
if {[llength $::late_nets]} {
    set_net_routing -layers $::late_layers $::late_nets
}
puts "net layers: [llength $::late_nets] nets kept to $::late_layers"
