# Repair after the clock tree

# Read the constraints again on the built tree
# Port delays then count from the mean arrival at the registers, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
