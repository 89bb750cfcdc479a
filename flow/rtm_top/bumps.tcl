# Supply bump feed points

source [file join [file dirname [info script]] bump_map.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pitch $::bump_pitch
set pad_half $::bump_pad_half
set rows $::bump_rows
set columns $::bump_columns

# Collect each net's M9 straps as x ranges
set m9 [[[ord::get_db] getTech] findLayer M9]
set straps [dict create]
foreach net_name {VDD_AO VDD_RM VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "bumps: no net $net_name" }
  dict set straps $net_name {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      dict lappend straps $net_name [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}

# Feed each bump along every strap of its net that lies wholly under its pad
# The pad joins such a strap over the pad's height, so the strap gets a feed point every 2 um there.
set sources [dict create VDD_AO {} VDD_RM {} VSS {}]
set counts [dict create VDD_AO 0 VDD_RM 0 VSS 0]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [bump_net $column $row]
    set x [bump_x $column]
    set y [bump_y $row]
    set straps_under 0
    foreach strap [dict get $straps $net] {
      lassign $strap left right bottom top
      if {$left < ($x - $pad_half) * $dbu - 1 || $right > ($x + $pad_half) * $dbu + 1} continue
      set middle [expr {($left + $right) / 2.0 / $dbu}]
      for {set at_y [expr {$y - $pad_half + 1.0}]} {$at_y < $y + $pad_half} {set at_y [expr {$at_y + 2.0}]} {
        if {$at_y * $dbu < $bottom || $at_y * $dbu > $top} continue
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $middle $at_y]
      }
      incr straps_under
    }
    if {$straps_under == 0} { error "bumps: the $net bump at ($x, $y) has no $net strap wholly under it" }
    dict incr counts $net
  }
}
puts [format "bumps: %d columns x %d rows at %.0f um, VDD_AO %d, VDD_RM %d, VSS %d" $columns $rows $pitch \
  [dict get $counts VDD_AO] [dict get $counts VDD_RM] [dict get $counts VSS]]

# Write the sources for sign-off's drop analysis
set handle [open $::env(RESULTS_DIR)/rtm_top.bumps.toml w]
puts $handle "# Supply bumps of rtm_top as feed points on M9, written by flow/rtm_top/bumps.tcl from the floorplan"
puts $handle {[power]}
foreach net {VDD_AO VDD_RM VSS} {
  puts $handle "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $handle
