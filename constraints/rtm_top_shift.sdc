# rtm_top scan shift

# Clocks
# Both clock ports shift at 100 MHz.
set core_period 10000
set ring_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# Select the scan path
# Shift mode holds test_mode and scan_en high for the whole load and unload.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rtm_top_common.sdc]
