# rtm_top functional mode

# Clocks
set core_period 909
set ring_period 4000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# Hold the scan controls inactive
# Scan shift is timed in its own mode, so the capture path alone is timed here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rtm_top_common.sdc]
