# Top supply grid

# Connect the partitions to the switched rail and every other cell to the always-on rail
add_global_connection -net VDD_RM -inst_pattern $::env(PARTITION_PATTERN) -pin_pattern {^VDD(_RM)?$} -power
add_global_connection -net VDD_AO -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_AO -ground VSS -secondary_power VDD_RM

# Build the band and end grid: rails, M7 straps, then M8 and M9 for the bumps
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch $::env(PDN_M7_PITCH) -offset 1.0 -nets {VDD_AO VSS}

# Lay one VDD_AO and VSS pair of M8 over each band, and VDD_RM and VSS pairs over the partition row
# A pair takes 4 um, centred on the band and its halo, and the offset names the first strap's centre. Long M8
# wires need 1 um of spacing.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition $inst
    break
  }
}
set south_zone [expr {double([[$partition getBBox] yMin] - [$core yMin]) / $dbu}]
set north_start [expr {double([[$partition getBBox] yMax] - [$core yMin]) / $dbu}]
add_pdn_stripe -grid top -layer M8 -width 1.5 -spacing 1.0 -pitch $north_start \
  -offset [expr {($south_zone - 4.0) / 2 + 0.75}] -nets {VDD_AO VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(PDN_M8_PITCH) \
  -offset [expr {$south_zone + 2.0}] -nets {VDD_RM VSS}

# Lay M9 in groups of the three nets, so that every bump finds straps of its own net below it
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch $::env(PDN_M9_PITCH) -offset 1.0 \
  -nets {VDD_RM VSS VDD_AO}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop M7 straps onto the partitions' M6 supply pins
# The grid's halo is half the rows' keep-out, so that the band straps reach past the last rail beside a partition.
set grid_halo_x [expr {$::env(PARTITION_HALO_X) / 2}]
set grid_halo_y [expr {$::env(PARTITION_HALO_Y) / 2}]
define_pdn_grid -macro -name partitions -cells $::env(PARTITION) -voltage_domains CORE \
  -halo [list $grid_halo_x $grid_halo_y $grid_halo_x $grid_halo_y]
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.48 -pitch $::env(PDN_M7_PITCH) -offset 1.0 \
  -nets {VDD_RM VSS}
# pdngen's own V6 arrays stand closer than the kit's via spacing allows, hence the cut pitch here and above.
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen
