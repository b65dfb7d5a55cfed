# Routed repair

# Repair on extracted wires, route and extract again, and undo rounds that lose
repair_routed_timing -rounds 4 -setup_margin 0.05 -hold_margin 0.05 \
    -extract_args [list -ext_model_file $kit_extraction_rules] \
    -route_args [list -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer TopMetal1]
