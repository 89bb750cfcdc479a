# rtm_part clock tree and repair settings

# Clock tree
# The skew bound keeps the port registers near the mean arrival that the port budgets count from, and the
# slew aim at the slow corner leaves the typical corner well under its 60 ps limit.
export PRE_CTS_TCL  = $(COMMON_FLOW)/pre_cts.tcl
export CTS_ARGS     = -max_skew 20 -max_slew 60 -apply_ndr half
export CTS_MACRO_CLOCK_PINS   = clk rclk wclk
export CTS_MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_R
export CTS_MACRO_CLOCK_BUFFER_OFFSET = 4

# Port delays follow the built tree, so repair waits for the SDC to be read again after the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_FLOW)/post_cts.tcl

# Repair
# Hold inside the partition reads a few ps worse in flat timing of the top than alone.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
