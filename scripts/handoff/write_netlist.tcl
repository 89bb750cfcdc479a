# Netlist with the physical-only cells

# Load the final database
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NETLIST_STAGE).odb $::env(NETLIST_STAGE).sdc

# Write every instance, fill, taps and decaps included, with its supply pins
write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
puts "write_netlist: $::env(DESIGN_NAME) with physical-only cells in $::env(NETLIST_FILE)"
