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

# Repair the scan enable and test mode trees again on the extracted routes
# The functional constraints hold scan_en and test_mode at 0, so the repair above does not see their trees, and
# after the repair on the global routes a BUFx2 of the test mode tree still drove 77 um at 445 ps of slew in
# sign-off. The case analysis is lifted for this step alone, which holds no hold repair; the scan shift paths
# that it brings into view meet the functional period with room.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_extracted_limits $::env(RCX_RULES) 25
set_case_analysis 0 [get_ports {scan_en test_mode}]
