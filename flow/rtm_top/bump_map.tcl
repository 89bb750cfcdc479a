# Supply bump map

# The package feeds the strip from a bump array of BUMP_PITCH um, three rows over the full length. One bump in
# eight is VDD_AO, spread evenly from the west column to the east one, alternately in the south and north row
# over the bands. The other bumps alternate VDD_RM and VSS in a checkerboard. The map is global, since the flow
# sources its scripts inside a procedure.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set ::bump_pitch $::env(BUMP_PITCH)
set ::bump_pad_half [expr {$::env(BUMP_PAD) / 2.0}]
set ::bump_rows 3
set die_w [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_h [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set ::bump_columns [expr {int(floor(($die_w - 2 * $::bump_pad_half) / $::bump_pitch)) + 1}]
set ::bump_x0 [expr {($die_w - ($::bump_columns - 1) * $::bump_pitch) / 2}]
set ::bump_y0 [expr {($die_h - ($::bump_rows - 1) * $::bump_pitch) / 2}]

set always_on_count [expr {$::bump_columns * $::bump_rows / 8}]
set ::always_on [dict create]
for {set index 0} {$index < $always_on_count} {incr index} {
  set column [expr {int(floor($index * ($::bump_columns - 1) / double($always_on_count - 1) + 0.5))}]
  dict set ::always_on $column [expr {$index % 2 == 0 ? 0 : $::bump_rows - 1}]
}

proc bump_net {column row} {
  if {[dict exists $::always_on $column] && [dict get $::always_on $column] == $row} { return VDD_AO }
  expr {($column + $row) % 2 == 0 ? "VDD_RM" : "VSS"}
}

proc bump_x {column} { expr {$::bump_x0 + $column * $::bump_pitch} }
proc bump_y {row} { expr {$::bump_y0 + $row * $::bump_pitch} }
