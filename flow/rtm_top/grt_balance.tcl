# Tap balance on the global routes

# The tree builder's wire estimate is slower than the routed trees, which left every tap's registers up to 57 ps
# ahead of the partitions' at the slow corner once extracted. Each tap's chain is lengthened again here, on the
# global routes, and setup and hold are repaired on the new clock.
source [file join [file dirname [info script]] clock_balance.tcl]

# Lengthen the chains
global_route -start_incremental
estimate_parasitics -global_routing
set added [balance_taps grt]
detailed_placement
global_route -end_incremental
hold_chains $added
estimate_parasitics -global_routing
tap_needs grt

# Repair setup and hold on the new clock
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
