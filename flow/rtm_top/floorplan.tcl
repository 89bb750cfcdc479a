# Top floorplan

set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)

# Read the kit, the partition views, the netlist and the constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_verilog $::env(LEVEL_NETLIST)
link_design $::env(DESIGN_NAME)

# Swap the flops for scan flops ahead of the constraints, whose exceptions name the flops; the chains are
# stitched after global placement
source [file join $flow_dir .. common scan_swap.tcl]

read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Find the partitions, west to east by instance name
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} {
  regexp {(\d+)$} [$a getName] -> i
  regexp {(\d+)$} [$b getName] -> j
  expr {$i - $j}
}}} $partitions]
set count [llength $partitions]
if {$count == 0} { error "no instance of $::env(PARTITION) in the netlist" }
puts "floorplan: $count partitions of $::env(PARTITION)"

# Derive the strip from the partition outline
set dbu [$block getDefUnits]
set master [[lindex $partitions 0] getMaster]
set part_w [expr {double([$master getWidth]) / $dbu}]
set part_h [expr {double([$master getHeight]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_w [expr {double([$site getWidth]) / $dbu}]
set row_h [expr {double([$site getHeight]) / $dbu}]

# Partition origins sit on the site and M5 track grids in x, so that the partition's lane pins land on
# the top's tracks, and on the row grid in y.
set grid_x 0.432
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

set margin $::env(CORE_MARGIN)
set band_h [expr {$::env(BAND_ROWS) * $row_h}]
set halo_x $::env(PARTITION_HALO_X)
set halo_y [snap_up $::env(PARTITION_HALO_Y) $row_h]
set end_w $::env(END_WIDTH)
set pitch_x [snap_up [expr {$part_w + $::env(CHANNEL_WIDTH)}] $grid_x]
set channel [expr {$pitch_x - $part_w}]

set part_x0 [snap_up [expr {$margin + $end_w + $halo_x}] $grid_x]
set part_y0 [expr {$margin + $band_h + $halo_y}]
set row_w [expr {$part_x0 + ($count - 1) * $pitch_x + $part_w + $halo_x + $end_w - $margin}]
set core_w [expr {floor($row_w / $site_w + 1e-9) * $site_w}]
set core_h [expr {2 * ($band_h + $halo_y) + [snap_up $part_h $row_h]}]
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]
puts [format "floorplan: partition %.3f x %.3f um, pitch %.3f um, channel %.3f um" $part_w $part_h $pitch_x $channel]

initialize_floorplan \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Set the routing layers and their reserve, as the flow's own floorplan step does
# Signals and clocks keep to M2 to M7, and M8 and M9 carry supply alone. Without this the global router took
# signals onto M8 and M9, and without the platform's reserve the detailed router could not close the bands.
source $::env(FASTROUTE_TCL)

# Place the partitions in one row, west to east
set index 0
foreach inst $partitions {
  set x [expr {$part_x0 + $index * $pitch_x}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($part_y0 * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.3f, %.3f)" [$inst getName] $x $part_y0]
  incr index
}

# Lay the M4 tracks through the partitions' west and east pins
# The partitions stand on the row grid, and the M4 pitch does not divide the row height, so the platform's M4
# tracks would pass 12 nm beside those pins. The partitions' own M4 tracks start as far above their origin as the
# platform's above the die's.
set m4 [[[ord::get_db] getTech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
odb::dbTrackGrid_destroy $m4_grid
set m4_offset [expr {(round($part_y0 * $dbu) + $m4_origin) % $m4_pitch}]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset [expr {double($m4_offset) / $dbu}] \
  -y_pitch [expr {double($m4_pitch) / $dbu}]
puts [format "floorplan: M4 tracks from %.3f um" [expr {double($m4_offset) / $dbu}]]

# Keep top rows only in the bands and the ends.
# Rows beside the partition row are cut to the two ends, which leaves the channels without rows.
set row_lo [expr {round(($part_y0 - $halo_y) * $dbu)}]
set row_hi [expr {round(($part_y0 + $part_h + $halo_y) * $dbu)}]
set west_end [expr {round(($part_x0 - $halo_x) * $dbu)}]
set east_start [expr {round(($part_x0 + ($count - 1) * $pitch_x + $part_w + $halo_x) * $dbu)}]
set site_dbu [$site getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_lo || [$box yMin] >= $row_hi} continue
  set name [$row getName]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($west_end - $x0) / $site_dbu}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $site_dbu
  }
  set east_x [expr {$x0 + (($east_start - $x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  set east_sites [expr {($x1 - $east_x) / $site_dbu}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_dbu
  }
}

# Report the row area that the top's utilization counts over
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} continue
  set cell_area [expr {$cell_area + double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: rows %.0f um2, cells %.0f um2, utilization %.1f%%" $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]

# Keep placement out of the partition row between the ends, channels and halos included
set row_box [list $west_end $row_lo $east_start $row_hi]
odb::dbBlockage_create $block {*}$row_box

# Pins, taps, clamps and supply grid
source $flow_dir/pins.tcl
source $flow_dir/taps.tcl
source $flow_dir/clamps.tcl
source $flow_dir/pdn.tcl
source $flow_dir/bumps.tcl

# Repair settings that the database carries to later stages
source $::env(PROJECT_ROOT)/tools/hooks.tcl
skip_noise_repair

write_db $results/2_floorplan.odb
write_sdc $results/2_floorplan.sdc
