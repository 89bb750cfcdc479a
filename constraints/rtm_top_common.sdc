# rtm_top constraints shared by every mode

# Clock margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# clk_core: activations
set activations [get_ports {act_valid[*] act_channel[*] act_bank[*] act_row[*]}]
set_input_delay {*}$core_clock -max 400 $activations
set_input_delay {*}$core_clock -min 0 $activations

# clk_core: demand levels
set_input_delay {*}$core_clock -max 360 [get_ports {dmd_level[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {dmd_level[*]}]

# clk_core: refresh commands and ready
set commands [get_ports {ref_valid[*] ref_kind[*] ref_channel[*] ref_bank[*] ref_row[*]}]
set_output_delay {*}$core_clock -max 450 $commands
set_output_delay {*}$core_clock -min 0 $commands
set_input_delay {*}$core_clock -max 400 [get_ports {ref_ready[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {ref_ready[*]}]

# clk_core: temperature sensors
set sensors [get_ports {sens_valid sens_die[*] sens_channel[*] sens_code[*]}]
set_input_delay {*}$core_clock -max 480 $sensors
set_input_delay {*}$core_clock -min 0 $sensors

# clk_core: scan chains 0 to 7
# The tester gets a fifth of the period on each side, which leaves the first partition its own half.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max [expr {0.2 * $core_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.2 * $core_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# clk_ring: register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 1600 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 1600 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# clk_ring: scan chain 8
set_input_delay {*}$ring_clock -max [expr {0.2 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max [expr {0.2 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# Asynchronous inputs
# The resets are asserted at any time and reach only their two-flop synchronizers, and reg_rm_good comes from
# the package regulator without a clock. The zero input delays only start the paths. Each path is bounded to
# the functional clk_core period, so that the first stage keeps most of a cycle to settle, and has no hold
# check because no clock relates the two ends.
set_input_delay 0 -clock clk_core [get_ports {rst_core_n reg_rm_good}]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set reset_first_stages [get_cells {u_core_reset.meta_q* u_ring_reset.meta_q*}]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}] -to $reset_first_stages
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}] -to $reset_first_stages
set regulator_first_stage [get_cells {u_powerseq.u_sync.meta_q*}]
set_max_delay 909 -ignore_clock_latency -from [get_ports reg_rm_good] -to $regulator_first_stage
set_false_path -hold -from [get_ports reg_rm_good] -to $regulator_first_stage

# Asynchronous output
# reg_rm_on goes to the package regulator, which samples it with no clock of this die. The zero output delay
# only ends the path, which is bounded from the sequencer's register to the functional clk_core period and has
# no hold check.
set_output_delay 0 -clock clk_core [get_ports reg_rm_on]
set_max_delay 909 -ignore_clock_latency -from [get_cells {u_powerseq.rm_on_q*}] -to [get_ports reg_rm_on]
set_false_path -hold -to [get_ports reg_rm_on]

# clk_ring to clk_core crossings
# The ring stations hand each write to the core side with a four-phase handshake. The request passes a two-flop
# synchronizer, and address and data are held from before the request rises until after the acknowledge
# returns, so the core samples them at least two clk_core cycles after they settle. Both are bounded to one
# clk_core period, clock latency aside, and have no hold check.
set core_first_stages [get_cells {*station_core.u_sync.meta_q*}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ring] -to $core_first_stages
set_false_path -hold -from [get_clocks clk_ring] -to $core_first_stages
set held_writes [get_cells {*station.xfer_addr_q* *station.xfer_data_q*}]
set_max_delay 909 -ignore_clock_latency -from $held_writes -to [get_clocks clk_core]
set_false_path -hold -from $held_writes -to [get_clocks clk_core]

# clk_core to clk_ring crossings
# The acknowledge and the reload request pass two-flop synchronizers into the ring. Status snapshots are held
# in the core from the acknowledge until the next request, so the ring samples them at least two clk_ring
# cycles after they settle. The bound is the same as the other way.
set ring_first_stages [get_cells {*station.u_sync.meta_q*}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to $ring_first_stages
set_false_path -hold -from [get_clocks clk_core] -to $ring_first_stages
set held_status [get_cells {*station_core.snap_data_q*}]
set_max_delay 909 -ignore_clock_latency -from $held_status -to [get_clocks clk_ring]
set_false_path -hold -from $held_status -to [get_clocks clk_ring]
