# rtm_part routing and finishing settings

# Routing
# Signals and the clock route on M2 to M6, the partition's top layer. The clock keeps off M2 and M3.
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_REPORT_METRICS   = 1

# Keep each data input's buffer at its pin, after the repair on the global routes
export POST_GLOBAL_ROUTE_TCL = $(PART_FLOW)/port_buffers.tcl
export PORT_BUFFER_CELL      = BUFx4_ASAP7_75t_R
