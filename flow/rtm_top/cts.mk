# rtm_top clock tree and repair settings

# Trunk
# The clk_core trunk is built by cts.tcl from buffers of one size, with repeaters at most this far apart.
export CTS_TRUNK_BUFFER  = BUFx16f_ASAP7_75t_L
export CTS_TRUNK_SEGMENT = 80

# Free sites beside each trunk buffer and each delay cell, to spread the trunk's current along the top rows
export CTS_TRUNK_PAD = 10
export CTS_DELAY_PAD = 4

# Trees below the taps and the clk_ring tree
# The skew bound keeps the port registers near the mean arrival that the port budgets count from, and the
# slew aim at the slow corner leaves the typical corner under its 60 ps limit.
export CTS_ARGS = -max_skew 20 -max_slew 60 -apply_ndr half

# Repair
# Hold repair may add buffers up to this share of the cells: the input ports alone take about two each.
# Before routing it mends only the ends that fail. With a margin of 10 ps it also padded every end that met hold
# narrowly, and the input ports left the routed repair with a median hold slack of 40 ps at the fast corner,
# about two hold cells a port more than they need. The repair on the extracted routes then keeps its own margin.
export HOLD_SLACK_MARGIN   = -0.1
export SETUP_SLACK_MARGIN  = 0
export HOLD_BUFFER_PERCENT = 40

# Delay chains below the taps
# Two cells and their stage delays at the slow and the fast corner, from their Liberty with the next stage and a
# short wire as load: BUFx2 RVT 31 and 17 ps, BUFx2 LVT 25 and 14 ps.
export CTS_DELAY_CELLS  = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
export CTS_DELAY_STAGES = 31 17 25 14
