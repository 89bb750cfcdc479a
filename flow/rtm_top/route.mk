# rtm_top routing and finishing settings

# Routing
# The layers are set with the floorplan: signals on M2 to M7, the clock from M4, supply alone on M8 and M9.
# Over the partitions, whose abstracts block M1 to M6, only M7 is free, so the long wires stay in the bands.
export SKIP_REPORT_METRICS = 1

# Count every track in global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_layers.tcl
export TOP_LAYER_ADJUSTMENT = 0

# Balance the taps again on the global routes, then buffer again any input port that repair left bare
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_balance.tcl
export PORT_BUFFER_CELL      = BUFx2_ASAP7_75t_R

# Repair on the extracted routes
# The setup margin covers the gap between the router's extraction and sign-off's on the input ports, which
# missed there by up to 13 ps. The hold margin is just under zero, as before routing. With a margin of 3 or
# 5 ps, the repair also padded the 2,121 ends that it judged to meet hold narrowly, with about 3,000 hold
# buffers, and took the rows to 70.0% over the partition whose outputs are buffered at their pins. The hold ECO
# stage then mends every data pin under 3 ps on sign-off's kind of parasitics (5 pins with that partition).
export POST_DETAIL_ROUTE_TCL     = $(TOP_FLOW)/route_repair.tcl
export ROUTED_HOLD_SLACK_MARGIN  = -0.1
export ROUTED_SETUP_SLACK_MARGIN = 15

# GDS
# The merged GDS takes each partition's layout from its own GDS, whose memories are empty views.
export ADDITIONAL_GDS  = $(PARTITION_VIEWS)/rtm_part.gds
export GDS_ALLOW_EMPTY = fake.*

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
