# Timing and area of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

# Report setup at the slow corner
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1

# Report hold at the fast corner
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_worst_slack -min -digits 1

# Report area and use of the core
report_design_area
report_cell_usage
