# Top clock trees and repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] clock_balance.tcl]
source $::env(PROJECT_ROOT)/tools/hooks.tcl

# Estimate clock wires on M5
# The platform's clock estimate is about 2.7 times M5's resistance, which makes the tree builder add levels.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the partitions, west to east, and their clock pins
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
    lappend partitions [list $inst [lindex [$inst getLocation] 0]]
  }
}
set partitions [lmap entry [lsort -integer -index 1 $partitions] { lindex $entry 0 }]
set taps {}
foreach inst $partitions {
  set box [[$inst findITerm clk_core] getBBox]
  lappend taps [expr {([$box xMin] + [$box xMax]) / 2}]
}
puts "cts: [llength $partitions] partitions, clock pins at x [lmap x $taps { format %.1f [expr {double($x) / $dbu}] }] um"

# Build the clk_core trunk
# A balanced binary trunk in the north band, from the port at the middle to one tap above each partition's
# clock pin: every path has the same number of buffers and the same length of wire, split into segments of
# at most CTS_TRUNK_SEGMENT um.
set port_net [[$block findBTerm clk_core] getNet]
set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
if {$trunk_master eq "NULL"} { utl::error FLW 961 "cts: no master $::env(CTS_TRUNK_BUFFER)" }
set trunk_y [expr {[$core yMax] - 2 * $row_height}]
set segment [expr {round($::env(CTS_TRUNK_SEGMENT) * $dbu)}]
set trunk_cells {}
set trunk_nets {}

proc trunk_buffer {name x input} {
  global block trunk_master trunk_y trunk_cells trunk_nets
  set inst [odb::dbInst_create $block $trunk_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] $trunk_y
  $inst setPlacementStatus PLACED
  lappend trunk_cells $name
  lappend trunk_nets ${name}_net
  return $output
}

# Branch from a node at x to the taps of one half, through repeaters, and return the tap nets
proc trunk_branch {input x indices name} {
  global taps segment
  if {[llength $indices] == 1} {
    set index [lindex $indices 0]
    set target [lindex $taps $index]
  } else {
    set target [expr {([lindex $taps [lindex $indices 0]] + [lindex $taps [lindex $indices end]]) / 2.0}]
  }
  set distance [expr {abs($target - $x)}]
  set repeaters [expr {max(0, int(ceil(double($distance) / $segment)) - 1)}]
  for {set i 1} {$i <= $repeaters} {incr i} {
    set at [expr {$x + ($target - $x) * $i / ($repeaters + 1.0)}]
    set input [trunk_buffer ${name}_r$i $at $input]
  }
  if {[llength $indices] == 1} {
    trunk_buffer clk_core_part_$index $target $input
    set nets [list [trunk_buffer clk_core_tap_$index $target $input]]
    if {$index == 0} { lappend nets [trunk_buffer clk_core_tap_west $target $input] }
    if {$index == [llength $taps] - 1} { lappend nets [trunk_buffer clk_core_tap_east $target $input] }
    return $nets
  }
  set node [trunk_buffer ${name}_node $target $input]
  set half [expr {[llength $indices] / 2}]
  concat [trunk_branch $node $target [lrange $indices 0 [expr {$half - 1}]] ${name}w] \
    [trunk_branch $node $target [lrange $indices $half end] ${name}e]
}

# Collect the clock sinks before the trunk takes the port
set sinks [$port_net getITerms]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root [trunk_buffer clk_core_root $root_x $port_net]
set indices {}
for {set i 0} {$i < [llength $taps]} {incr i} { lappend indices $i }
set half [expr {[llength $indices] / 2}]
set tap_nets [concat [trunk_branch $root $root_x [lrange $indices 0 [expr {$half - 1}]] clk_core_trunk_w] \
  [trunk_branch $root $root_x [lrange $indices $half end] clk_core_trunk_e]]
puts "cts: clk_core trunk of [llength $trunk_cells] $::env(CTS_TRUNK_BUFFER) from x [format %.1f [expr {double($root_x) / $dbu}]] um"

# Hang each partition's clock pin on its own leaf, the registers of each end on the end's tap, and every other
# register on the tap nearest to it along the strip
# The leaf and the taps above a partition hang from the same trunk node, so every partition pin and every tap
# sees the same delay from the port. The ends have taps of their own because their registers fill the end's
# full height, which would make the first and last partition's trees deeper than the others.
set west_limit [[[lindex $partitions 0] getBBox] xMin]
set east_limit [[[lindex $partitions end] getBBox] xMax]
set tap_index [dict create]
foreach net $tap_nets {
  regexp {^clk_core_tap_(\w+)_net$} [$net getName] -> name
  dict set tap_index $name $net
}
set counts [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clk_core_root"} continue
  set index [lsearch -exact $partitions $inst]
  if {$index >= 0} {
    $iterm disconnect
    $iterm connect [$block findNet clk_core_part_${index}_net]
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x < $west_limit} {
    set index west
  } elseif {$x > $east_limit} {
    set index east
  } else {
    set index 0
    set best {}
    for {set i 0} {$i < [llength $taps]} {incr i} {
      set distance [expr {abs($x - [lindex $taps $i])}]
      if {$best eq {} || $distance < $best} {
        set best $distance
        set index $i
      }
    }
  }
  $iterm disconnect
  $iterm connect [dict get $tap_index $index]
  dict incr counts $index
}
puts "cts: registers per tap: [join [lmap {name count} $counts { string cat $name : $count }] { }]"

# Legalize the trunk and keep its cells out of the tree builder's and repair's hands
# Its nets are held too once the delay chains below are in. Each trunk buffer keeps TRUNK_PAD sites free on
# either side: the buffers at a partition's pin, its tap and an end's tap are placed at one point, and abutted
# with their delay chains in the top rows they drew enough current to take VDD_AO over its drop limit there.
set_placement_padding -left $::env(CTS_TRUNK_PAD) -right $::env(CTS_TRUNK_PAD) -instances [get_cells $trunk_cells]
detailed_placement
foreach name $trunk_cells { set_dont_touch [get_cells $name] }
foreach inst $partitions { set_dont_touch [get_cells [$inst getName]] }

# Build the trees below the taps and the clk_ring tree
set ring_net [[$block findBTerm clk_ring] getNet]
clock_tree_synthesis {*}$::env(CTS_ARGS) \
  -clk_nets [concat [lmap net $tap_nets { $net getName }] [list [$ring_net getName]]]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_top_clocks "cts: after the tree"

# Delay each tap's registers to the partitions' own insertion delay
# The delay cells keep CTS_DELAY_PAD sites free on either side, so that a chain spreads along the rows beside its
# tap.
set delay_cells [balance_taps cts]
hold_chains $delay_cells
if {[llength $delay_cells]} {
  set_placement_padding -left $::env(CTS_DELAY_PAD) -right $::env(CTS_DELAY_PAD) -instances [get_cells $delay_cells]
}
detailed_placement

# Hold the trunk's nets, but for the tap nets, which repair may size below
foreach name $trunk_nets {
  if {![string match clk_core_tap_* $name]} { set_dont_touch [get_nets $name] }
}
estimate_parasitics -placement
tap_needs cts
report_top_clocks "cts: after the delay chains"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Fix the trunk and the delay chains where they stand, since later legalizations keep no padding of their own
foreach name [concat $trunk_cells $delay_cells] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Read the constraints again on the built tree
# Port delays then count from the mean arrival at the registers, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Free the hold cells
# The flow's list bars every cell of under one drive, and with them the HB delay cells. Hold repair takes those
# here: each gives two to three times the delay of a BUFx2 for 1.4 times its area, and the top's input ports,
# whose hold counts against the mean clock arrival with the derates on all of its latency, need about 100 ps each.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]

# Repair setup and hold, then legalize
repair_timing_helper -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_top_clocks "cts: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Route the trunk on M6 and M7 at twice the width and spacing, with each level's nets of one length
# Left to the router, the trunk's long nets took M4 or M6 by turns, and after extraction the partition pins came
# out 33 ps apart at the slow corner.
create_ndr -name clk_core_trunk -width *2 -spacing *2
set levels [dict create]
foreach name $trunk_nets {
  if {[string match clk_core_tap_* $name]} continue
  assign_ndr -ndr clk_core_trunk -net $name
  if {[regexp {^clk_core_trunk_([we]+)_(\w+)_net$} $name -> branch step]} {
    dict lappend levels "[string length $branch] $step" $name
  } elseif {[string match clk_core_part_* $name]} {
    dict lappend levels part $name
  } else {
    dict lappend levels $name $name
  }
}
dict for {level names} $levels {
  match_net_lengths M6-M7 2 [get_nets $names]
}

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
