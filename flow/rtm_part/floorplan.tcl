# rtm_part macro placement

# The flow sources this file inside a procedure, so the values that the procedures below read are declared global.
global dbu core_left site_width m4_pitch m4_offset

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_middle_x [expr {($core_left + $core_right) / 2.0}]
set core_middle_y [expr {($core_bottom + $core_top) / 2.0}]

# Grid
# Macros sit on the site grid in x. In y they are moved so that their M4 pins lie on M4 tracks.
set site_width 0.054
set m4_pitch   0.048
set m4_offset  0.012

# The gap between a lane's two macros is within their two halos and holds no rows, only the outer macro's
# wiring. It makes the pair's pitch a multiple of 0.432 um, the common multiple of the site width and the M3
# and M5 pitches, so that the pins of both macros of a pair meet the tracks alike. With a pitch of 12.42 um
# the router could not reach the M4 pins of the mirrored inner macros past their M4 supply stripes.
# The channel between the scheduler's two macros leaves rows of at least 14 um, so that those rows get taps.
set halo $::env(MACRO_ROWS_HALO_X)
set pair_grid 0.432
set channel [expr {ceil((14.0 + 2 * $halo) / $site_width) * $site_width}]

proc find_macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_on_grid {inst x y orientation} {
  global core_left site_width m4_pitch m4_offset dbu
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

  # Move the macro so that its first M4 signal pin is centred on a track
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    break
  }
  set off_track [expr {fmod($pin_y - $m4_offset, $m4_pitch)}]
  if {$off_track < 0} {
    set off_track [expr {$off_track + $m4_pitch}]
  }
  set y [expr {$y - $off_track}]
  if {$off_track > 0 && $y < [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]} {
    set y [expr {$y + $m4_pitch}]
  }

  # Free the macro, which place_macro locks, and place it again on the track
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  puts [format "floorplan: %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# Find the macros
set trackers [find_macros_of fakeregfile_128x64]
set refresh_state [find_macros_of fakeram_256x64]
set thermal [find_macros_of fakeregfile_64x64]
if {[llength $trackers] != 8 || [llength $refresh_state] != 1 || [llength $thermal] != 1} {
  utl::error FLW 901 "floorplan: expected 8 tracker, 1 refresh-state and 1 thermal macro, found\
    [llength $trackers], [llength $refresh_state] and [llength $thermal]"
}

# Sort the tracker macros by lane
# Instance names carry the lane number (u_lane_2, g_lane[2] and the like) and the memory's letter.
foreach lane {0 1 2 3} {
  set lane_macros($lane) {}
}
foreach inst $trackers {
  if {![regexp {lane[^0-9/.]*([0-3])} [$inst getName] -> lane]} {
    utl::error FLW 902 "floorplan: no lane number in [$inst getName]"
  }
  lappend lane_macros($lane) $inst
}
foreach lane {0 1 2 3} {
  if {[llength $lane_macros($lane)] != 2} {
    utl::error FLW 903 "floorplan: lane $lane has [llength $lane_macros($lane)] tracker macros"
  }
}

set tracker_master [[lindex $trackers 0] getMaster]
set tracker_width  [ord::dbu_to_microns [$tracker_master getWidth]]
set tracker_height [ord::dbu_to_microns [$tracker_master getHeight]]
set pair_pitch [expr {floor(($tracker_width + 2 * $halo) / $pair_grid) * $pair_grid}]
set tracker_gap [expr {$pair_pitch - $tracker_width}]

# Place the tracker pairs at the outer corners
# Each lane's two macros stand side by side at the partition's west or east edge with their pins towards the
# lane's logic. The pair is mirrored top to bottom, and the outer macro's wires cross the inner one on M5 and
# M6. The south lanes are mirror images of the north lanes, and the east lanes of the west lanes.
set west_outer_x $core_left
set west_inner_x [expr {$core_left + $tracker_width + $tracker_gap}]
set east_outer_x [expr {$core_right - $tracker_width}]
set east_inner_x [expr {$core_right - 2 * $tracker_width - $tracker_gap}]
set north_y [expr {$core_top - $tracker_height}]
set south_y $core_bottom

lassign $lane_macros(0) outer inner
place_on_grid $outer $west_outer_x $north_y R180
place_on_grid $inner $west_inner_x $north_y MY

lassign $lane_macros(1) outer inner
place_on_grid $outer $east_outer_x $north_y R0
place_on_grid $inner $east_inner_x $north_y MX

lassign $lane_macros(2) outer inner
place_on_grid $outer $west_outer_x $south_y MY
place_on_grid $inner $west_inner_x $south_y R180

lassign $lane_macros(3) outer inner
place_on_grid $outer $east_outer_x $south_y MX
place_on_grid $inner $east_inner_x $south_y R0

# Place the scheduler's macros in the middle
# The refresh-state and thermal macros face each other across a channel on the centre line.
set refresh_master [[lindex $refresh_state 0] getMaster]
set refresh_width  [ord::dbu_to_microns [$refresh_master getWidth]]
set refresh_height [ord::dbu_to_microns [$refresh_master getHeight]]
set thermal_master [[lindex $thermal 0] getMaster]
set thermal_height [ord::dbu_to_microns [$thermal_master getHeight]]

place_on_grid [lindex $refresh_state 0] \
  [expr {$core_middle_x - $channel / 2.0 - $refresh_width}] \
  [expr {$core_middle_y - $refresh_height / 2.0}] MY
place_on_grid [lindex $thermal 0] \
  [expr {$core_middle_x + $channel / 2.0}] \
  [expr {$core_middle_y - $thermal_height / 2.0}] R0

# Report the expected use of the core
set macro_area 0.0
foreach inst [concat $trackers $refresh_state $thermal] {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: core %.3f x %.3f um, macros %.1f um2 (%.1f%% of the core)" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $macro_area \
  [expr {100.0 * $macro_area / $core_area}]]
