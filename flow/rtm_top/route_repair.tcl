# Repair on the extracted routes

# Repair once on the extracted routes
# Input ports pay the derates on the whole clock latency twice, for hold against the mean arrival and again for
# setup, so hold buffers laid on placed and globally routed wires can leave a few of them short of setup once
# the routes are extracted.
source $::env(PROJECT_ROOT)/tools/hooks.tcl

# Keep to the cells that the stages before may use, with the hold cells that the tree's repair frees
# The flow's routing step sets no list of its own, so this repair could otherwise take any cell.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
repair_extracted_routes $::env(RCX_RULES) $::env(ROUTED_SETUP_SLACK_MARGIN) $::env(ROUTED_HOLD_SLACK_MARGIN)
