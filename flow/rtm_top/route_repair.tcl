# Repair on the extracted routes

# Repair once on the extracted routes
# Input ports pay the derates on the whole clock latency twice, for hold against the mean arrival and again for
# setup, so hold buffers laid on placed and globally routed wires can leave a few of them short of setup once
# the routes are extracted.
source $::env(PROJECT_ROOT)/tools/hooks.tcl
repair_extracted_routes $::env(RCX_RULES) $::env(ROUTED_SETUP_SLACK_MARGIN) $::env(ROUTED_HOLD_SLACK_MARGIN)
