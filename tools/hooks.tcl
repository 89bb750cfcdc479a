# Router's own commands behind the layout scripts

# Keep each group of nets on a layer range and within a length of the longest of them
proc match_net_lengths {layers tolerance nets} {
  set_net_routing -layers $layers -match_length $tolerance $nets
}

# Extract the routed design, repair setup and hold, and route the changes again
proc repair_extracted_routes {rc_rules setup_margin hold_margin} {
  repair_routed_timing \
    -extract_args [list -ext_model_file $rc_rules] \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin
}

# Count the wiring faults (opens, dangling wires) that the router's own check finds
proc wiring_fault_count {} {
  check_wiring
}
