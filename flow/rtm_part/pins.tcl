# rtm_part pin placement

# The flow sources this file inside a procedure, so the values that the procedures below read are declared global.
global vertical_layer horizontal_layer track_pitch track_offset die_left die_bottom die_right die_top

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left   [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right  [ord::dbu_to_microns [$die xMax]]
set die_top    [ord::dbu_to_microns [$die yMax]]
set die_middle_x [expr {($die_left + $die_right) / 2.0}]
set die_middle_y [expr {($die_bottom + $die_top) / 2.0}]

# Layers
# Pins on the north and south edges are on M5, those on the west and east edges on M4, as the top's band
# wiring runs on the horizontal layers and drops onto them.
set vertical_layer   M5
set horizontal_layer M4
set track_pitch  0.048
set track_offset 0.012

# The middle of the north and south edges is kept for the shared interfaces.
set middle_width 24.0
set end_margin   1.0

proc bits {name low high} {
  set found {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend found "$name\[$bit\]"
  }
  return $found
}

proc on_track {position} {
  global track_pitch track_offset
  expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}
}

# Spread pins evenly from start to end along one edge, in the order given
proc spread_pins {pins edge start end} {
  global vertical_layer horizontal_layer die_bottom die_top die_left die_right
  set count [llength $pins]
  set step [expr {($end - $start) / double($count)}]
  set index 0
  foreach pin $pins {
    set along [on_track [expr {$start + ($index + 0.5) * $step}]]
    switch $edge {
      north { place_pin -pin_name $pin -layer $vertical_layer -location [list $along $die_top] -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer $vertical_layer -location [list $along $die_bottom] -force_to_die_boundary }
      west  { place_pin -pin_name $pin -layer $horizontal_layer -location [list $die_left $along] -force_to_die_boundary }
      east  { place_pin -pin_name $pin -layer $horizontal_layer -location [list $die_right $along] -force_to_die_boundary }
    }
    incr index
  }
  puts "pins: [llength $pins] on the $edge edge from [format %.2f $start] to [format %.2f $end] um"
}

# List one lane's pins in the channel controllers' order
# The lane's activation port comes first, then the demand levels of its eight channels, then its command port.
proc lane_pins {lane} {
  set pins [list "act_valid\[$lane\]"]
  lappend pins {*}[bits act_channel [expr {3 * $lane}] [expr {3 * $lane + 2}]]
  lappend pins {*}[bits act_bank [expr {4 * $lane}] [expr {4 * $lane + 3}]]
  lappend pins {*}[bits act_row [expr {17 * $lane}] [expr {17 * $lane + 16}]]
  for {set k 0} {$k < 8} {incr k} {
    set channel [expr {8 * $lane + $k}]
    lappend pins {*}[bits dmd_level [expr {4 * $channel}] [expr {4 * $channel + 3}]]
  }
  lappend pins "ref_valid\[$lane\]" "ref_kind\[$lane\]"
  lappend pins {*}[bits ref_channel [expr {3 * $lane}] [expr {3 * $lane + 2}]]
  lappend pins {*}[bits ref_bank [expr {4 * $lane}] [expr {4 * $lane + 3}]]
  lappend pins {*}[bits ref_row [expr {17 * $lane}] [expr {17 * $lane + 16}]]
  lappend pins "ref_accept\[$lane\]"
  return $pins
}

set west_end  [expr {$die_left + $end_margin}]
set east_end  [expr {$die_right - $end_margin}]
set middle_west [expr {$die_middle_x - $middle_width / 2.0}]
set middle_east [expr {$die_middle_x + $middle_width / 2.0}]

# Place lanes 0 and 1 on the north edge
spread_pins [lane_pins 0] north $west_end $middle_west
spread_pins [lane_pins 1] north $middle_east $east_end

# Place lanes 2 and 3 on the south edge
spread_pins [lane_pins 2] south $west_end $middle_west
spread_pins [lane_pins 3] south $middle_east $east_end

# Place the clock, reset, tokens and status in the middle of the north edge
# The clock pin is on the centre line, where the partition's tree has its root.
set north_middle [list rst_n tok_req tok_behind tok_grant tok_release stat_idle clk_core stat_ready {*}[bits stat_refuse 0 3]]
spread_pins $north_middle north $middle_west $middle_east

# Place the temperature and configuration writes in the middle of the south edge
set south_middle [list temp_valid {*}[bits temp_channel 0 4] {*}[bits temp_die 0 2] {*}[bits temp_code 0 7]]
lappend south_middle cfg_valid {*}[bits cfg_addr 0 2] {*}[bits cfg_data 0 15] cfg_stop
spread_pins $south_middle south $middle_west $middle_east

# Place the scan chains on the west and east edges
# Chains run from west to east through the strip of partitions.
set scan_inputs [list test_mode scan_en {*}[bits scan_in 0 7]]
spread_pins $scan_inputs west [expr {$die_bottom + $end_margin}] [expr {$die_top - $end_margin}]
spread_pins [bits scan_out 0 7] east [expr {$die_bottom + $end_margin}] [expr {$die_top - $end_margin}]

# Check that every port has a place
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 911 "pins: $unplaced ports are not placed"
}
