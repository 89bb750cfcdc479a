# Tap cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

# Cut the rows round the macros and place end caps and taps
# The kit's rule asks for a tap within 30 um of every cell along its wells; 25 um steps leave room.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Find rows that got no tap
# Short rows beside macros can come out of the stock step without one. Each gets a tap at its start.
set tapped_rows {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  set box [$inst getBBox]
  lappend tapped_rows [list [$box yMin] [$box xMin] [$box xMax]]
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  foreach tap $tapped_rows {
    lassign $tap y x_min x_max
    if {$y == [$box yMin] && $x_min >= [$box xMin] && $x_max <= [$box xMax]} {
      set has_tap 1
      break
    }
  }
  if {$has_tap} continue
  set tap [odb::dbInst_create $block $tap_master "TAP_[$row getName]_added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
puts "taps: $added rows had no tap and got one"
