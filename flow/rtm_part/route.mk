# rtm_part routing and finishing settings

# Routing
# Signals and the clock route on M2 to M6, the partition's top layer. The clock keeps off M2 and M3.
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_REPORT_METRICS   = 1
