# rtm_top with the partitions off

# Clocks
set core_period 909
set ring_period 4000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# Hold the scan controls inactive
# Scan shift is timed in its own mode, so the capture path alone is timed here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Engage the clamps
# The sequencer's isolation reaches each band through pipeline registers, where a constant would stop, so it
# is held at the clamps: every enable pin is 0, every clamp drives 0, and no path starts inside a partition,
# whose rail is off in this mode.
set_case_analysis 0 [get_pins {*clamp.g_bit*.u_and/B}]

source [file join [file dirname [info script]] rtm_top_common.sdc]
