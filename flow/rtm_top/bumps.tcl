# Supply bump map

# The package feeds the strip from a bump array of BUMP_PITCH um, three rows over the full length. Every
# third column has a VDD_AO bump, alternately in the south and north row, so that VDD_AO lands beside a
# band and at both ends and takes about one bump in eight. The other bumps alternate VDD_RM and VSS in a
# checkerboard.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_w [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_h [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set pitch $::env(BUMP_PITCH)
set pad_half [expr {$::env(BUMP_PAD) / 2.0}]
set rows 3
set columns [expr {int(floor(($die_w - 2 * $pad_half) / $pitch)) + 1}]
set x0 [expr {($die_w - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($die_h - ($rows - 1) * $pitch) / 2}]

proc bump_net {column row} {
  if {$column % 3 == 0 && $row == 2 * (($column / 3) % 2)} { return VDD_AO }
  expr {($column + $row) % 2 == 0 ? "VDD_RM" : "VSS"}
}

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

# Feed each bump at the middle of every strap of its net under its pad
set sources [dict create VDD_AO {} VDD_RM {} VSS {}]
set counts [dict create VDD_AO 0 VDD_RM 0 VSS 0]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [bump_net $column $row]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    set points 0
    foreach strap [dict get $straps $net] {
      lassign $strap left right bottom top
      set middle [expr {($left + $right) / 2.0 / $dbu}]
      if {abs($middle - $x) > $pad_half} continue
      set at_y [expr {min(max($y, double($bottom) / $dbu), double($top) / $dbu)}]
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $middle $at_y]
      incr points
    }
    if {$points == 0} { error "bumps: the $net bump at ($x, $y) has no $net strap under it" }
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
