# Band and end taps

# The stock tap step leaves rows under 14 um beside a macro bare, and every band row is such a row,
# so taps go into each row here: one at each end and one every TAP_PITCH um between.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
if {$tap_master eq "NULL"} { error "taps: no cell $::env(TAP_CELL_NAME)" }
set tap_w [$tap_master getWidth]
set pitch [expr {round($::env(TAP_PITCH) * $dbu)}]

set taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_w [[$row getSite] getWidth]
  set first [$box xMin]
  set last [expr {$first + (([$box dx] - $tap_w) / $site_w) * $site_w}]
  set places [list $first]
  for {set x [expr {$first + $pitch}]} {$x < $last - $tap_w} {incr x $pitch} {
    lappend places [expr {$first + (($x - $first) / $site_w) * $site_w}]
  }
  if {$last > $first} { lappend places $last }
  foreach x $places {
    set inst [odb::dbInst_create $block $tap_master "TAP_$taps"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr taps
  }
}
puts "taps: $taps tap cells in [llength [$block getRows]] rows"
