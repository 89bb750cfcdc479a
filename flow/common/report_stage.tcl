# Timing, clock tree and area of a saved stage after the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Estimate or extract the wires
# Placed stages are estimated by placement, globally routed ones by their routes. Routed stages are
# extracted, and the parasitics read for each corner, since a single read serves the first corner alone.
if {[string match 4_* $stage]} {
  estimate_parasitics -placement
} elseif {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/${stage}_report.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Report setup at the slow corner
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1

# Report hold at both corners
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -corner slow -format end -group_path_count 3 -digits 1
report_tns -min -digits 1

# Report the clock tree
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report area and use of the core
report_design_area
report_cell_usage
