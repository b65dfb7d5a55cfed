# Routed repair

# Repair on extracted wires, route and extract again, and undo rounds that lose
# The calling stage sets routed_setup_margin and routed_design_args.
repair_routed_timing -rounds 4 -setup_margin $routed_setup_margin -hold_margin 0.05 \
    -extract_args [list -ext_model_file $kit_extraction_rules] \
    -design_args $routed_design_args \
    -route_args [list -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer TopMetal1]
