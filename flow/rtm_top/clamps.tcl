# Isolation clamps

# Keep every isolation clamp and the partition output that it gates as synthesized
# A buffer between a partition output and its clamp would sit on the always-on rail with a floating input while
# VDD_RM is off, and repair may merge a clamp into the logic behind it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clamps {}
foreach inst [$block getInsts] {
  if {![string match {*clamp.g_bit*.u_and} [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  set pin {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} { set pin $iterm }
  }
  if {$pin eq {} || [[[$pin getInst] getMaster] getName] ne $::env(PARTITION)} {
    error "clamps: [$inst getName] is not driven by a partition pin"
  }
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  lappend clamps [list $inst $pin]
}
if {![llength $clamps]} { error "clamps: no isolation clamp found" }

# Mark the sites that taps already take in the band rows nearest the partition row, past its halo
set part_box [[[lindex $clamps 0 1] getInst] getBBox]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { lappend fixed $inst }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_h [expr {[$box yMax] - [$box yMin]}]
  set below [expr {[$part_box yMin] - [$box yMax]}]
  set above [expr {[$box yMin] - [$part_box yMax]}]
  if {!(($below >= 0 && $below < 8 * $row_h) || ($above >= 0 && $above < 8 * $row_h))} continue
  set site_w [[$row getSite] getWidth]
  set used [dict create]
  foreach inst $fixed {
    set ibox [$inst getBBox]
    if {[$ibox yMax] <= [$box yMin] || [$ibox yMin] >= [$box yMax]} continue
    if {[$ibox xMax] <= [$box xMin] || [$ibox xMin] >= [$box xMax]} continue
    for {set x [$ibox xMin]} {$x < [$ibox xMax]} {incr x $site_w} {
      dict set used [expr {($x - [$box xMin]) / $site_w}] 1
    }
  }
  lappend rows [list $row $used]
}

# Find the free run of sites nearest a wanted site in a row, searching both ways, or -1
proc free_site {used want count limit} {
  for {set step 0} {$step <= $limit} {incr step} {
    foreach start [list [expr {$want - $step}] [expr {$want + $step}]] {
      if {$start < 0 || $start + $count > $::clamp_row_sites} continue
      set free 1
      for {set i 0} {$i < $count} {incr i} {
        if {[dict exists $used [expr {$start + $i}]]} { set free 0; break }
      }
      if {$free} { return $start }
    }
  }
  return -1
}

# Place each clamp of a north or south pin in the band row beside its partition, at the pin, and fix it there
# The net from the pin to the clamp carries no buffer, so the clamp must stand at the pin: placed freely,
# clamps landed up to 130 um away, and their inputs reached 904 ps of slew against the 320 ps limit. Clamps
# of pins on a partition's west or east edge are placed in the next section.
set placed 0
set worst 0.0
foreach entry [lsort -command {apply {{a b} {
  expr {[[[lindex $a 1] getBBox] xMin] - [[[lindex $b 1] getBBox] xMin]}
}}} $clamps] {
  lassign $entry inst pin
  set part_box [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set edge [expr {2 * $dbu}]
  set south [expr {$pin_y - [$part_box yMin] < $edge}]
  if {!$south && [$part_box yMax] - $pin_y >= $edge} continue

  # Rows on the pin's side, nearest first
  set candidates {}
  foreach entry_row $rows {
    set box [[lindex $entry_row 0] getBBox]
    if {[$box xMax] <= [$part_box xMin] || [$box xMin] >= [$part_box xMax]} continue
    if {$south && [$box yMax] <= [$part_box yMin]} {
      lappend candidates [list [expr {[$part_box yMin] - [$box yMax]}] $entry_row]
    } elseif {!$south && [$box yMin] >= [$part_box yMax]} {
      lappend candidates [list [expr {[$box yMin] - [$part_box yMax]}] $entry_row]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]

  set width [[$inst getMaster] getWidth]
  set best {}
  foreach candidate [lrange $candidates 0 2] {
    lassign $candidate gap entry_row
    set row [lindex $entry_row 0]
    set box [$row getBBox]
    set site_w [[$row getSite] getWidth]
    set ::clamp_row_sites [expr {([$box xMax] - [$box xMin]) / $site_w}]
    set count [expr {($width + $site_w - 1) / $site_w}]
    set want [expr {($pin_x - $width / 2 - [$box xMin]) / $site_w}]
    set start [free_site [lindex $entry_row 1] $want $count 200]
    if {$start < 0} continue
    set cost [expr {abs($start - $want) * $site_w + $gap}]
    if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $row $start $count] }
  }
  if {$best eq {}} { error "clamps: no free site near [[$pin getInst] getName] pin [[$pin getMTerm] getName] ([llength $candidates] rows of [llength $rows], pin at $pin_x $pin_y, partition [$part_box yMin] [$part_box yMax])" }

  lassign $best cost row start count
  set box [$row getBBox]
  set site_w [[$row getSite] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + $start * $site_w}] [$box yMin]
  $inst setPlacementStatus FIRM
  set index [lsearch -exact -index 0 $rows $row]
  set used [lindex $rows $index 1]
  for {set i 0} {$i < $count} {incr i} { dict set used [expr {$start + $i}] 1 }
  lset rows $index 1 $used
  set worst [expr {max($worst, double($cost) / $dbu)}]
  incr placed
}
# Mark the sites that fixed cells, partitions and placement blockages take in a row, within a window of sites
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER FIXED}} { lappend blocked [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blocked [$blockage getBBox] }
}
proc window_used {row first last boxes} {
  set box [$row getBBox]
  set site_w [[$row getSite] getWidth]
  set used [dict create]
  foreach ibox $boxes {
    if {[$ibox yMax] <= [$box yMin] || [$ibox yMin] >= [$box yMax]} continue
    set lo [expr {max($first, ([$ibox xMin] - [$box xMin]) / $site_w)}]
    set hi [expr {min($last, ([$ibox xMax] - [$box xMin] + $site_w - 1) / $site_w)}]
    for {set i $lo} {$i < $hi} {incr i} { dict set used $i 1 }
  }
  return $used
}

# Place each clamp of a west or east pin in the nearest free sites at the pin's height, and fix it there
# Only the die's end rows meet a partition's side edge: the other side edges face channels inside the placement
# blockage, and their clamps stay with the placer, which put them at the channels' mouths. Left to the placer,
# u_part_7's scan output clamps went up to 72 um north of their pins, toward the top's scan flops, and over that
# wire the partition's views read the clamp's input slew 10 ps faster than flat timing did.
set side_placed 0
set side_limit [expr {5 * $dbu}]
foreach entry $clamps {
  lassign $entry inst pin
  if {[$inst getPlacementStatus] eq "FIRM"} continue
  set part_box [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set edge [expr {2 * $dbu}]
  set east [expr {[$part_box xMax] - $pin_x < $edge}]
  if {!$east && $pin_x - [$part_box xMin] >= $edge} continue

  # Rows at the pin's height, nearest first
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$part_box yMin] || [$box yMax] > [$part_box yMax]} continue
    if {$east ? [$box xMax] <= $pin_x : [$box xMin] >= $pin_x} continue
    lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] $row]
  }
  set candidates [lsort -integer -index 0 $candidates]

  set width [[$inst getMaster] getWidth]
  set best {}
  foreach candidate [lrange $candidates 0 4] {
    lassign $candidate gap row
    set box [$row getBBox]
    set site_w [[$row getSite] getWidth]
    set ::clamp_row_sites [expr {([$box xMax] - [$box xMin]) / $site_w}]
    set count [expr {($width + $site_w - 1) / $site_w}]
    set want [expr {($pin_x - [$box xMin]) / $site_w - ($east ? 0 : $count)}]
    set limit [expr {$side_limit / $site_w}]
    set used [window_used $row [expr {$want - $limit}] [expr {$want + $limit + $count}] $blocked]
    set start [free_site $used $want $count $limit]
    if {$start < 0} continue
    set cost [expr {abs($start - $want) * $site_w + $gap}]
    if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $row $start] }
  }
  if {$best eq {}} continue

  lassign $best cost row start
  set box [$row getBBox]
  set site_w [[$row getSite] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + $start * $site_w}] [$box yMin]
  $inst setPlacementStatus FIRM
  lappend blocked [$inst getBBox]
  set worst [expr {max($worst, double($cost) / $dbu)}]
  incr side_placed
}
puts [format "clamps: %d clamps kept as synthesized, %d fixed beside north or south pins and %d beside west or east pins, at most %.2f um away" \
  [llength $clamps] $placed $side_placed $worst]
