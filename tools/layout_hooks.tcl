# commands of the router that OpenROAD lacks, for the flow scripts in flow/

# trunk nets kept on the given layers
proc hold_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# timing repair on extracted routes, rerouting what it changes
proc repair_extracted_routes {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}
