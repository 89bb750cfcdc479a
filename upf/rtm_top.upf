# rtm_top power intent

# The flow builds none of this from the file. The partitions' rail comes from the hardened partition and the
# top's grid (flow/rtm_top/pdn.tcl joins u_part_* to VDD_RM and every other cell to VDD_AO), and the clamps are
# instances in the RTL (rtm_clamp). make upf-check has the router read the file over the top's final database
# and holds it to the cells' supplies, the supply pins and nets, and the clamps. OpenROAD's own reader stops at
# set_design_top and has no supply, port state or power state table commands, so it cannot read the file. The
# file states the intent for the tools of the die that takes the block.

set_design_top rtm_top

# Domains
create_power_domain PD_AO -include_scope
create_power_domain PD_RM -elements {u_part_0 u_part_1 u_part_2 u_part_3 u_part_4 u_part_5 u_part_6 u_part_7}

# Supplies
create_supply_port VDD_AO
create_supply_port VDD_RM
create_supply_port VSS
create_supply_net VDD_AO -domain PD_AO
create_supply_net VDD_RM -domain PD_RM
create_supply_net VSS -domain PD_AO
create_supply_net VSS -domain PD_RM -reuse
connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_RM -ports VDD_RM
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_AO -primary_power_net VDD_AO -primary_ground_net VSS
set_domain_supply_net PD_RM -primary_power_net VDD_RM -primary_ground_net VSS

# Supply states
# The package regulator switches VDD_RM outside the die, on reg_rm_on, so the die has no power switch.
add_port_state VDD_AO -state {ON 0.7}
add_port_state VDD_RM -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {ON 0.0}
create_pst rtm_states -supplies {VDD_AO VDD_RM VSS}
add_pst_state func -pst rtm_states -state {ON ON ON}
add_pst_state rm_off -pst rtm_states -state {ON OFF ON}
add_pst_state shift -pst rtm_states -state {ON ON ON}

# Isolation of the partitions' outputs
# The clamps exist already as AND2x2 cells on VDD_AO, each driving 0 while its slice's iso is high: in the bands
# for the refresh commands, and in the slice for the tokens, the status and the scan outputs. Each partition has
# its own slice's signal, so each has a strategy of its own. The partitions' inputs come from VDD_AO registers
# and need none. Timing repair may give a clamp another threshold voltage, so every flavour of the cell is mapped.
foreach part {0 1 2 3 4 5 6 7} {
  set_isolation iso_part_$part -domain PD_RM -elements [list u_part_$part] -applies_to outputs \
    -clamp_value 0 -isolation_power_net VDD_AO -isolation_ground_net VSS \
    -isolation_signal "g_slice\[$part\]/u_slice/iso" -isolation_sense high -location parent
  use_interface_cell iso_clamp_$part -strategy iso_part_$part -domain PD_RM \
    -lib_cells {AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL}
}

# Level shifters
# Both rails are at the same voltage, so no signal needs one.
set_level_shifter no_shift -domain PD_RM -applies_to both -rule both -no_shift
