# Top pins

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Snap a coordinate to a layer's track grid
proc on_track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Find the first track and the pitch of a layer's grid across its preferred direction, in um
proc track_grid {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  set dbu [$block getDefUnits]
  list [expr {double($origin) / $dbu}] [expr {double($pitch) / $dbu}]
}

# Place a list of ports evenly between two points of one edge
proc place_edge {names edge from to} {
  set count [llength $names]
  if {$count == 0} return
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_w [expr {double([$die xMax]) / [$block getDefUnits]}]
  set die_h [expr {double([$die yMax]) / [$block getDefUnits]}]
  set step [expr {($to - $from) / $count}]
  set layer [expr {$edge in {north south} ? "M5" : "M4"}]
  set size [expr {$edge in {north south} ? {0.024 0.192} : {0.192 0.024}}]
  lassign [track_grid $layer] offset pitch
  set index 0
  foreach name $names {
    set at [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list [on_track $at $offset $pitch] $die_h] }
      south { set location [list [on_track $at $offset $pitch] 0] }
      west  { set location [list 0 [on_track $at $offset $pitch]] }
      east  { set location [list $die_w [on_track $at $offset $pitch]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# List the bits of one global lane in the controllers' order
proc lane_pins {lane} {
  set names [list "act_valid\[$lane\]"]
  for {set i 0} {$i < 3} {incr i} { lappend names "act_channel\[[expr {3 * $lane + $i}]\]" }
  for {set i 0} {$i < 4} {incr i} { lappend names "act_bank\[[expr {4 * $lane + $i}]\]" }
  for {set i 0} {$i < 17} {incr i} { lappend names "act_row\[[expr {17 * $lane + $i}]\]" }
  for {set channel [expr {8 * $lane}]} {$channel < 8 * $lane + 8} {incr channel} {
    for {set i 0} {$i < 4} {incr i} { lappend names "dmd_level\[[expr {4 * $channel + $i}]\]" }
  }
  lappend names "ref_ready\[$lane\]" "ref_valid\[$lane\]" "ref_kind\[$lane\]"
  for {set i 0} {$i < 3} {incr i} { lappend names "ref_channel\[[expr {3 * $lane + $i}]\]" }
  for {set i 0} {$i < 4} {incr i} { lappend names "ref_bank\[[expr {4 * $lane + $i}]\]" }
  for {set i 0} {$i < 17} {incr i} { lappend names "ref_row\[[expr {17 * $lane + $i}]\]" }
  return $names
}

# Expand a bus port into its bits, lowest first
proc port_bits {pattern} {
  set names {}
  foreach term [lsort -dictionary [lmap t [[ord::get_db_block] getBTerms] { $t getName }]] {
    if {[string match $pattern $term]} { lappend names $term }
  }
  return $names
}

# Put each partition's lanes directly above and below it: north lanes 2p and 2p+1, south lanes 16+2p and 17+2p
set lanes_per_edge [expr {2 * [llength $partitions]}]
set index 0
foreach inst $partitions {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set middle [expr {($x0 + $x1) / 2}]
  place_edge [lane_pins [expr {2 * $index}]] north $x0 $middle
  place_edge [lane_pins [expr {2 * $index + 1}]] north $middle $x1
  place_edge [lane_pins [expr {$lanes_per_edge + 2 * $index}]] south $x0 $middle
  place_edge [lane_pins [expr {$lanes_per_edge + 2 * $index + 1}]] south $middle $x1
  incr index
}

# Put clk_core in the middle channel of the north edge, where the clock tree starts
set west_box [[lindex $partitions [expr {[llength $partitions] / 2 - 1}]] getBBox]
set east_box [[lindex $partitions [expr {[llength $partitions] / 2}]] getBBox]
set middle [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $dbu}]
place_edge {clk_core} north [expr {$middle - 0.5}] [expr {$middle + 0.5}]

# Put the sensor, regulator, reset, test and scan inputs on the west edge
set west {}
foreach pattern {sens_valid sens_die* sens_channel* sens_code* reg_rm_on reg_rm_good rst_core_n test_mode scan_en scan_in*} {
  lappend west {*}[port_bits $pattern]
}
set core [$block getCoreArea]
place_edge $west west [expr {double([$core yMin]) / $dbu}] [expr {double([$core yMax]) / $dbu}]

# Put the ring, its clock and reset, and the scan outputs on the east edge
set east {}
foreach pattern {ring_in_valid ring_in_data* clk_ring rst_ring_n ring_out_valid ring_out_data* scan_out*} {
  lappend east {*}[port_bits $pattern]
}
place_edge $east east [expr {double([$core yMin]) / $dbu}] [expr {double([$core yMax]) / $dbu}]

# Stop on a port that has no place
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} { error "pins: [$term getName] was not placed" }
}
puts "pins: [llength [$block getBTerms]] ports placed"
