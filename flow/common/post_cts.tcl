# Repair after the clock tree

# Hang the macros' clock pins on the register tree
# Each memory clock pin gets a clock buffer of its own beside it, driven from the tree net one level above the
# leaf of the nearest register whose clock passes only buffers from the clock port. The buffer takes the
# leaf buffer's place, so the memory is clocked about as late as the registers round it and not through a
# clock gate, and no leaf net carries a long wire to a memory's far edge.
if {[info exists ::macro_clock_pins] && [llength $::macro_clock_pins] > 0} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_CLOCK_BUFFER)]
  if {$buffer_master eq "NULL"} {
    utl::error FLW 942 "post_cts: no master $::env(CTS_MACRO_CLOCK_BUFFER)"
  }
  array unset ::ungated_nets
  proc ungated_leaf {net} {
    set name [$net getName]
    if {[info exists ::ungated_nets($name)]} {
      return $::ungated_nets($name)
    }
    set result 0
    if {[llength [$net getBTerms]] > 0} {
      set result 1
    } else {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match *BUF* [[$driver getMaster] getName]]} {
          set result [ungated_leaf [[$driver findITerm A] getNet]]
        }
      }
    }
    set ::ungated_nets($name) $result
    return $result
  }

  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match *DF* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || ![ungated_leaf $clock_net]} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $clock_net]
  }

  # Find a place beyond the macro's nearest edge
  # Rows beside a macro end in its halo, and their rails are fed from one side only, so the buffer goes a
  # few microns into the rows, past any other macro in the way, where the grid holds its current's drop down.
  proc away_from_macro {block inst x y offset} {
    set box [$inst getBBox]
    set edges [list \
      [list [expr {$x - [$box xMin]}] -1 0] \
      [list [expr {[$box xMax] - $x}] 1 0] \
      [list [expr {$y - [$box yMin]}] 0 -1] \
      [list [expr {[$box yMax] - $y}] 0 1]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance step_x step_y
    set step [expr {$offset / 4}]
    for {set moved 0} {$moved < 400} {incr moved} {
      set x [expr {$x + $step_x * $step}]
      set y [expr {$y + $step_y * $step}]
      set clear 1
      foreach other [$block getInsts] {
        if {![[$other getMaster] isBlock]} continue
        set other_box [$other getBBox]
        if {$x > [$other_box xMin] - $offset && $x < [$other_box xMax] + $offset &&
            $y > [$other_box yMin] - $offset && $y < [$other_box yMax] + $offset} {
          set clear 0
          break
        }
      }
      if {$clear} break
    }
    return [list $x $y]
  }
  set offset [expr {round($::env(CTS_MACRO_CLOCK_BUFFER_OFFSET) * [$block getDbUnitsPerMicron])}]

  set index 0
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Find the nearest ungated leaf and the net above it
    set leaf {}
    set leaf_distance 0
    foreach leaf_entry $leaves {
      lassign $leaf_entry x y net
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$leaf eq {} || $distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
      }
    }
    if {$leaf eq {}} {
      utl::error FLW 941 "post_cts: no ungated register leaf for $inst_name/$pin_name"
    }
    set source $leaf
    foreach driver_pin [$leaf getITerms] {
      if {[$driver_pin isOutputSignal] && [string match *BUF* [[[$driver_pin getInst] getMaster] getName]]} {
        set source [[[$driver_pin getInst] findITerm A] getNet]
      }
    }

    # Drive the pin from a buffer of its own beside it
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
    set clock_net [odb::dbNet_create $block "clknet_macro_$index"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net
    $buffer setLocation {*}[away_from_macro $block [$block findInst $inst_name] $pin_x $pin_y $offset]
    $buffer setPlacementStatus PLACED
    puts [format "post_cts: %s/%s on clkbuf_macro_%d from %s, above %s, %.1f um from its nearest register" \
      $inst_name $pin_name $index [$source getName] [$leaf getName] \
      [expr {$leaf_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
  }

  # Keep the buffers where they are legalized
  # Repair would otherwise pull them back to the macros' pins for the shorter wire.
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match clkbuf_macro_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Read the constraints again on the built tree
# Port delays then count from the mean arrival at the registers, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
