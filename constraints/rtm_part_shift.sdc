# rtm_part scan shift mode

# Units are ps and fF, those of the ASAP7 Liberty.

# Core clock, shifting
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The three memories have a typical view only, so they take twice the cells' derate.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port drivers and loads
# Band registers and the clock tree of the top drive the inputs, and its clamps load the outputs.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every input is registered at the partition edge and every output leaves a register, so the top and the
# partition each take half the period. Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set half_period [expr {$period / 2.0}]

# The top's band registers launch every functional input, so the earliest input is their clock-to-output:
# 26.8 ps for the smallest LVT scan flop at the fast corner and its lightest load, 25 ps after the 5% early
# derate. This holds while the top clocks its band registers no earlier than the partition's mean arrival,
# as its tree is built to do. Scan and test inputs keep a minimum of zero.
set band_earliest 25

# Activations and demand levels
set lane_inputs [get_ports {act_valid* act_channel* act_bank* act_row* dmd_level*}]
set_input_delay {*}$outside -max $half_period $lane_inputs
set_input_delay {*}$outside -min $band_earliest $lane_inputs

# Refresh command ports
set command_outputs [get_ports {ref_valid* ref_kind* ref_channel* ref_bank* ref_row*}]
set_output_delay {*}$outside -max $half_period $command_outputs
set_output_delay {*}$outside -min 0 $command_outputs
set_input_delay {*}$outside -max $half_period [get_ports ref_accept*]
set_input_delay {*}$outside -min $band_earliest [get_ports ref_accept*]

# Power tokens
set_output_delay {*}$outside -max $half_period [get_ports {tok_req tok_behind tok_release}]
set_output_delay {*}$outside -min 0 [get_ports {tok_req tok_behind tok_release}]
set_input_delay {*}$outside -max $half_period [get_ports tok_grant]
set_input_delay {*}$outside -min $band_earliest [get_ports tok_grant]

# Temperature map writes
set temperature_inputs [get_ports {temp_valid temp_channel* temp_die* temp_code*}]
set_input_delay {*}$outside -max $half_period $temperature_inputs
set_input_delay {*}$outside -min $band_earliest $temperature_inputs

# Configuration and status
set config_inputs [get_ports {cfg_valid cfg_addr* cfg_data* cfg_stop}]
set_input_delay {*}$outside -max $half_period $config_inputs
set_input_delay {*}$outside -min $band_earliest $config_inputs
set_output_delay {*}$outside -max $half_period [get_ports stat_*]
set_output_delay {*}$outside -min 0 [get_ports stat_*]

# Partition reset
set_input_delay {*}$outside -max $half_period [get_ports rst_n]
set_input_delay {*}$outside -min $band_earliest [get_ports rst_n]

# Scan and test inputs
# Shift holds test_mode and scan_en high, which opens every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_input_delay {*}$outside -max $half_period [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $half_period [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
