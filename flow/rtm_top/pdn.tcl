# Top supply grid

# Connect the partitions to the switched rail and every other cell to the always-on rail
add_global_connection -net VDD_RM -inst_pattern $::env(PARTITION_PATTERN) -pin_pattern {^VDD(_RM)?$} -power
add_global_connection -net VDD_AO -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_AO -ground VSS -secondary_power VDD_RM

# Find the strip's geometry
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_h [expr {double([$core yMax] - [$core yMin]) / $dbu}]

# Build the band and end grid: rails, then M7 straps
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch $::env(PDN_M7_PITCH) -offset 1.0 -nets {VDD_AO VSS}

# Add M7 pairs in the end columns between the band pitch's pairs
# An end column is fed by M8 through its own M7 straps alone, and with one pair VDD_AO dropped most there.
set core_w [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set pair_width [expr {2 * 0.544 + 0.48}]
set last_pair [expr {1.0 + floor(($core_w - 1.0 - $pair_width) / $::env(PDN_M7_PITCH)) * $::env(PDN_M7_PITCH)}]
foreach offset $::env(PDN_END_M7_OFFSETS) {
  foreach centre [list $offset [expr {$last_pair + 1.0 - $offset}]] {
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch [expr {2 * $core_w}] -offset $centre \
      -nets {VDD_AO VSS}
  }
}

# Lay M8 over the whole strip
# M8 and M9 carry supply alone, so they are filled as far as the kit allows: straps of 1.8 um (wider ones need
# two cuts in every via) with the 1 um that the sign-off deck asks between any long M8 edges. Each band gets a
# VDD_AO and VSS pair inside its rows. Over the partition row every place between the band pairs holds a strap.
# A bump feeds M8 mostly where its own M9 straps cross M8 under its pad, so the places under each bump row
# (centres within half a pitch of a pad) hold VDD_RM and VSS by turns, and the VDD_AO straps that spread VDD_AO
# along the strip from its few bumps take one place in six, evenly spread between the bump rows. VDD_RM and VSS
# alternate over the other places. The offsets name strap centres.
source [file join [file dirname [info script]] bump_map.tcl]
set m8_width 1.8
set m8_pitch [expr {$m8_width + 1.0}]
set south_centre [expr {$m8_width / 2}]
set north_centre [expr {$core_h - $m8_width / 2 - $m8_pitch}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing 1.0 -pitch [expr {$north_centre - $south_centre}] \
  -offset $south_centre -nets {VDD_AO VSS}
set first [expr {$south_centre + 2 * $m8_pitch}]
set last [expr {$north_centre - $m8_pitch}]
set places [expr {int(floor(($last - $first) / $m8_pitch + 1e-9)) + 1}]

# Find the places between the bump rows
set free_places {}
for {set place 0} {$place < $places} {incr place} {
  set centre [expr {$core_y0 + $first + $place * $m8_pitch}]
  set under_pad 0
  for {set row 0} {$row < $::bump_rows} {incr row} {
    if {abs($centre - [bump_y $row]) <= $::bump_pad_half + $m8_pitch / 2} { set under_pad 1 }
  }
  if {!$under_pad} { lappend free_places $place }
}

# Spread the VDD_AO places over them
set always_on_places [expr {int(round($places / 6.0))}]
set free_count [llength $free_places]
if {$free_count < $always_on_places} { error "pdn: only $free_count M8 places lie between the bump rows" }
set always_on {}
for {set index 0} {$index < $always_on_places} {incr index} {
  lappend always_on [lindex $free_places [expr {int(floor(($index + 0.5) * $free_count / $always_on_places))}]]
}

# Alternate VDD_RM and VSS over the rest
set row_nets {}
set turn 0
for {set place 0} {$place < $places} {incr place} {
  if {$place in $always_on} {
    lappend row_nets VDD_AO
  } else {
    lappend row_nets [expr {$turn % 2 == 0 ? "VDD_RM" : "VSS"}]
    incr turn
  }
}
puts "pdn: M8 over the partition row, $places places: $row_nets"

# One set spans the row, so the pitch only has to exceed the core.
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing 1.0 -pitch [expr {2 * $core_h}] \
  -offset $first -nets $row_nets

# Lay M9 in the bumps' columns
# Sixteen straps repeat every bump pitch, placed so that a VDD_AO strap lies under the middle of every bump and
# halfway between bumps, and two straps of each other net lie wholly under every pad. At 2.124 um they leave the
# 1 um that wide parallel wires need.
set m9_pitch [expr {$::bump_pitch / 16.0}]
set m9_nets {VSS VDD_RM VSS VDD_RM VSS VDD_RM VDD_AO VSS VDD_RM VSS VDD_RM VSS VDD_RM VSS VDD_AO VDD_RM}
add_pdn_stripe -grid top -layer M9 -width 2.124 -spacing [expr {$m9_pitch - 2.124}] -pitch $::bump_pitch \
  -offset [expr {$::bump_x0 - 6 * $m9_pitch - $core_x0}] -nets $m9_nets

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
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.48 -pitch $::env(PDN_PARTITION_M7_PITCH) -offset 1.0 \
  -nets {VDD_RM VSS}
# pdngen's own V6 arrays stand closer than the kit's via spacing allows, hence the cut pitch here and above.
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen
