# Floorplan and scan check

# The level, its placed DEF, its LEF files (technology first) and its flow settings come from the
# environment: CHECK_LEVEL, CHECK_DEF, CHECK_LEFS and CHECK_CONFIG.
set failures 0
set checks 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc pass {message} {
  puts "ok    $message"
}

proc note {message} {
  puts "note  $message"
}

proc finish {} {
  if {$::checks == 0} { fail "no check ran" }
  if {$::failures > 0} {
    puts "check_floorplan: $::env(CHECK_LEVEL) FAILED ($::failures of $::checks checks)"
    exit 1
  }
  puts "check_floorplan: $::env(CHECK_LEVEL) passed ($::checks checks)"
  exit 0
}

# Stop at once on a missing input, so that nothing passes unchecked
proc missing {message} {
  puts "FAIL  $message"
  puts "check_floorplan: cannot run"
  exit 1
}

# Sizes in um
proc um {value} { expr {double($value) / $::dbu} }
proc area {box} { expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu} }
proc width {box} { expr {[$box xMax] - [$box xMin]} }
proc height {box} { expr {[$box yMax] - [$box yMin]} }

foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { missing "$name is not set" }
}
set level $::env(CHECK_LEVEL)
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_CONFIG)] {
  if {![file readable $file]} { missing "$file is missing" }
}
puts "check_floorplan: $level from $::env(CHECK_DEF)"

# Read the flow settings (plain assignments only)
set settings [dict create]
set handle [open $::env(CHECK_CONFIG)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle

proc setting {name} {
  if {![dict exists $::settings $name]} { missing "$name is not set in $::env(CHECK_CONFIG)" }
  set value [dict get $::settings $name]
  if {[string match {*$(*} $value] || $value eq ""} { missing "$name in $::env(CHECK_CONFIG) is not a plain value: $value" }
  return $value
}

# Read the layout
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} { missing "no design in $::env(CHECK_DEF)" }
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[width $die] == 0 || [width $core] == 0} { missing "no die or core area" }
if {[llength [$block getRows]] == 0} { missing "no rows" }

# Sort instances into macros, taps and other cells
# Fill and decap cells fill the rows after routing, so they are left out of the utilization.
set macros {}
set cells {}
set taps {}
set fills {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    lappend taps $inst
  } elseif {[$master getType] eq "CORE_SPACER"} {
    lappend fills $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}
set unplaced 0
foreach inst [concat $macros $cells $taps] {
  if {![$inst isPlaced]} { incr unplaced }
}
incr checks
if {$unplaced > 0} { fail "placement: $unplaced instances are not placed" } else { pass "placement: every instance is placed" }

# Rectangles as lists of xMin yMin xMax yMax
proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc grown {box x y} {
  set dx [expr {round($x * $::dbu)}]
  set dy [expr {round($y * $::dbu)}]
  lassign [corners $box] x0 y0 x1 y1
  list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
}

# Name the edge of the die that a port's pin lies on
proc port_edge {term} {
  set box [$term getBBox]
  set die $::die
  set gaps [list \
    north [expr {[$die yMax] - [$box yMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}]]
  set best ""
  set least ""
  foreach {edge gap} $gaps {
    if {$least eq "" || $gap < $least} { set least $gap; set best $edge }
  }
  if {$least > round(0.5 * $::dbu)} { return inside }
  return $best
}

# Lane of a lane-ordered port bit, from its bus and index
proc lane_of {name} {
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} { return "" }
  switch -glob $bus {
    act_valid - ref_valid - ref_kind - ref_ready - ref_accept { return $index }
    act_channel - ref_channel { return [expr {$index / 3}] }
    act_bank - ref_bank { return [expr {$index / 4}] }
    act_row - ref_row { return [expr {$index / 17}] }
    dmd_level { return [expr {$index / 32}] }
  }
  return ""
}

# Utilization
set cell_area 0.0
foreach inst $cells { set cell_area [expr {$cell_area + [area [$inst getBBox]]}] }
set tap_area 0.0
foreach inst $taps { set tap_area [expr {$tap_area + [area [$inst getBBox]]}] }
set macro_area 0.0
foreach inst $macros { set macro_area [expr {$macro_area + [area [$inst getBBox]]}] }
set row_area 0.0
foreach row [$block getRows] { set row_area [expr {$row_area + [area [$row getBBox]]}] }

# Both targets are the specification's; a level may lie within 1 point of its target, which rounding of rows and
# sites needs.
set tolerance 1.0
incr checks
if {$level eq "rtm_top"} {
  set target 68.0
  set utilization [expr {100.0 * ($cell_area + $tap_area) / $row_area}]
  set basis [format "cells and taps %.0f um2 over rows %.0f um2" [expr {$cell_area + $tap_area}] $row_area]
} else {
  set target 63.0
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / [area $core]}]
  set basis [format "cells, taps and macros %.0f um2 over core %.0f um2" [expr {$cell_area + $tap_area + $macro_area}] [area $core]]
}
set message [format "utilization %.1f%% (target %.0f%% +- %.0f): %s" $utilization $target $tolerance $basis]
if {abs($utilization - $target) > $tolerance} { fail $message } else { pass $message }

# Routing layers
set top_signal [expr {$level eq "rtm_top" ? "M7" : "M6"}]
set top_number [string range $top_signal 1 end]
incr checks
set layer [setting MAX_ROUTING_LAYER]
if {![regexp {^M(\d)$} $layer -> number] || $number > $top_number} {
  fail "layers: MAX_ROUTING_LAYER is $layer, above $top_signal"
} else {
  pass "layers: signals route up to $layer"
}
incr checks
set high_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {[regexp {^M(\d)$} $name -> number] && $number > $top_number} { lappend high_pins [$term getName] }
    }
  }
}
if {[llength $high_pins]} { fail "layers: ports above $top_signal: [lrange $high_pins 0 4]" } else { pass "layers: every port is on $top_signal or below" }
# Signal wires come from the DEF's NETS section, which a placed database leaves empty
incr checks
set handle [open $::env(CHECK_DEF)]
set text [read $handle]
close $handle
set nets_at [string first "\nNETS " $text]
if {$nets_at < 0} { missing "no NETS section in $::env(CHECK_DEF)" }
set nets_text [string range $text $nets_at [string first "\nEND NETS" $text $nets_at]]
set routed [regexp -all {\+ ROUTED} $nets_text]
set first_high [expr {$top_number + 1}]
set high_wires [regexp -all -inline "(?:ROUTED|NEW) M\[$first_high-9\]\\M" $nets_text]
if {!$routed} {
  pass "layers: no signal wire yet (placed, not routed)"
} elseif {[llength $high_wires]} {
  fail "layers: [llength $high_wires] signal wire segments above $top_signal"
} else {
  pass "layers: no signal wire above $top_signal"
}

# Supplies on the top layers
incr checks
set supply_layers [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict lappend supply_layers [[$box getTechLayer] getName] [$net getName]
    }
  }
}
if {$level eq "rtm_top"} {
  set bad {}
  foreach layer {M8 M9} {
    foreach net {VDD_AO VDD_RM VSS} {
      if {![dict exists $supply_layers $layer] || $net ni [dict get $supply_layers $layer]} { lappend bad "$net on $layer" }
    }
  }
  if {[llength $bad]} { fail "grid: missing [join $bad {, }]" } else { pass "grid: M8 and M9 carry VDD_AO, VDD_RM and VSS" }
} else {
  set bad {}
  dict for {layer nets} $supply_layers {
    if {[regexp {^M(\d)$} $layer -> number] && $number > 6} { lappend bad $layer }
  }
  if {![dict size $supply_layers]} {
    fail "grid: no supply wires"
  } elseif {[llength $bad]} {
    fail "grid: supply wires above M6 on [lsort -unique $bad]"
  } else {
    pass "grid: supply wires stay on M6 and below"
  }
}

# Scan flops
incr checks
set flops 0
set plain {}
set stitched 0
foreach inst $cells {
  set master [$inst getMaster]
  set clocked 0
  set has_scan 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} { set clocked 1 }
    if {[$mterm getName] eq "SI"} { set has_scan 1 }
  }
  if {!$clocked || [string match ICG* [$master getName]] || [string match DLL* [$master getName]] || [string match DHL* [$master getName]]} continue
  incr flops
  if {!$has_scan} {
    lappend plain "[$inst getName] ([$master getName])"
    continue
  }
  # Follow the scan input back through buffers and inverters; a loop to its own flop or a tie is not a chain
  set source [[$inst findITerm SI] getNet]
  set driver NULL
  for {set hop 0} {$hop < 8 && $source ne "NULL"} {incr hop} {
    set driver NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} {
      if {[llength [$source getBTerms]]} { set driver port }
      break
    }
    set driver_name [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $driver_name]} break
    set source NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set source [$iterm getNet] }
    }
  }
  if {$driver eq "port" || ($driver ne "NULL" && $driver ne $inst && ![string match TIE* [[$driver getMaster] getName]])} {
    incr stitched
  }
}
if {$flops == 0} {
  fail "scan: no flops found"
} elseif {[llength $plain]} {
  fail "scan: [llength $plain] of $flops flops are not scan flops, such as [lrange $plain 0 2]"
} else {
  pass "scan: all $flops flops are scan flops"
}
if {$flops > 0 && $stitched < $flops} {
  note "scan: $stitched of $flops scan inputs are stitched; chains are stitched after global placement, so a placed database before that step has open chains"
}


# Keep-outs round the macros
if {$level eq "rtm_top"} {
  set halo_x [setting PARTITION_HALO_X]
  set halo_y [setting PARTITION_HALO_Y]
} else {
  set halo_x [setting MACRO_ROWS_HALO_X]
  set halo_y [setting MACRO_ROWS_HALO_Y]
}
incr checks
if {![llength $macros]} { missing "no macros in the layout" }
set intruders {}
foreach macro $macros {
  set keep_out [grown [$macro getBBox] $halo_x $halo_y]
  foreach inst [concat $cells $taps] {
    if {[overlaps [corners [$inst getBBox]] $keep_out]} { lappend intruders "[$inst getName] at [$macro getName]" }
  }
  foreach row [$block getRows] {
    if {[overlaps [corners [$row getBBox]] $keep_out]} { lappend intruders "row [$row getName] at [$macro getName]" }
  }
}
if {[llength $intruders]} {
  fail "keep-out: [llength $intruders] cells or rows within $halo_x x $halo_y um of a macro, such as [lrange $intruders 0 2]"
} else {
  pass "keep-out: no cell or row within $halo_x x $halo_y um of [llength $macros] macros"
}

# Top: the partition row, its channels, bands and ends
if {$level eq "rtm_top"} {
  set partitions [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $macros]
  set count [llength $partitions]
  puts [format "      %d partitions of %s, %.3f x %.3f um" $count [[[lindex $partitions 0] getMaster] getName] \
    [um [width [[lindex $partitions 0] getBBox]]] [um [height [[lindex $partitions 0] getBBox]]]]

  # One row, west to east in index order
  incr checks
  set order [lmap inst $partitions { $inst getName }]
  set expected [lsort -dictionary $order]
  set y0 [[[lindex $partitions 0] getBBox] yMin]
  set misplaced {}
  foreach inst $partitions {
    if {[[$inst getBBox] yMin] != $y0} { lappend misplaced [$inst getName] }
  }
  if {$order ne $expected} {
    fail "row: partitions west to east are $order"
  } elseif {[llength $misplaced]} {
    fail "row: out of line: $misplaced"
  } else {
    pass "row: $count partitions in one row, west to east"
  }

  # Channels at most 12 um, without rows
  incr checks
  set widths {}
  set bad {}
  set rows_in_channels 0
  for {set i 1} {$i < $count} {incr i} {
    set west [[lindex $partitions [expr {$i - 1}]] getBBox]
    set east [[lindex $partitions $i] getBBox]
    set width [um [expr {[$east xMin] - [$west xMax]}]]
    lappend widths [format %.3f $width]
    if {$width <= 0 || $width > 12.0} { lappend bad [format %.3f $width] }
    set channel [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    foreach row [$block getRows] {
      if {[overlaps [corners [$row getBBox]] $channel]} { incr rows_in_channels }
    }
  }
  if {[llength $bad]} {
    fail "channels: widths $bad um, outside 0 to 12 um"
  } elseif {$rows_in_channels} {
    fail "channels: $rows_in_channels rows lie in the channels"
  } else {
    pass "channels: [lsort -unique $widths] um wide, no rows"
  }

  # Band and end sizes
  set first [[lindex $partitions 0] getBBox]
  set last [[lindex $partitions end] getBBox]
  puts [format "      bands %.3f um (south) and %.3f um (north) of rows, ends %.3f um (west) and %.3f um (east), die %.3f x %.3f um" \
    [um [expr {[$first yMin] - [$core yMin] - round($halo_y * $dbu)}]] [um [expr {[$core yMax] - [$first yMax] - round($halo_y * $dbu)}]] \
    [um [expr {[$first xMin] - [$core xMin] - round($halo_x * $dbu)}]] [um [expr {[$core xMax] - [$last xMax] - round($halo_x * $dbu)}]] \
    [um [width $die]] [um [height $die]]]

  # Orientation: north lanes face the north band
  incr checks
  set bad {}
  foreach inst $partitions {
    if {[$inst getOrient] ne [[lindex $partitions 0] getOrient]} { lappend bad "[$inst getName] [$inst getOrient]" ; continue }
    set middle [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    set north [$inst findITerm {act_valid[0]}]
    set south [$inst findITerm {act_valid[2]}]
    if {$north eq "NULL" || $south eq "NULL"} { missing "[$inst getName] has no act_valid pins" }
    if {[[$north getBBox] yMin] < $middle || [[$south getBBox] yMax] > $middle} { lappend bad "[$inst getName] [$inst getOrient]" }
  }
  if {[llength $bad]} {
    fail "orientation: partitions whose north lanes do not face the north band: $bad"
  } else {
    pass "orientation: every partition [[lindex $partitions 0] getOrient], north lanes facing the north band"
  }

  # Pins: lanes above and below their partition in channel order, the rest on their edges
  incr checks
  set bad {}
  set edges [dict create]
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {[llength [$term getBPins]] == 0} { lappend bad "$name unplaced"; continue }
    set edge [port_edge $term]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set lane [lane_of $name]
    if {$lane ne ""} {
      set side [expr {$lane < 2 * $count ? "north" : "south"}]
      set partition [lindex $partitions [expr {($lane % (2 * $count)) / 2}]]
      set span [$partition getBBox]
      if {$edge ne $side} { lappend bad "$name on $edge"; continue }
      if {$x < [$span xMin] || $x > [$span xMax]} { lappend bad "$name not over [$partition getName]"; continue }
      regexp {\[(\d+)\]} $name -> index
      set key [expr {[string match dmd_level* $name] ? $index / 4 : 8 * ($lane % (2 * $count))}]
      dict lappend edges $edge [list $x [expr {$lane % (2 * $count)}] $key $name]
      continue
    }
    switch -glob $name {
      sens_* - reg_* - scan_in* { set side west }
      ring_* - clk_ring - scan_out* { set side east }
      clk_core { set side north }
      default { set side "" }
    }
    if {$side ne "" && $edge ne $side} { lappend bad "$name on $edge" }
    if {$name eq "clk_core" && abs($x - ([$die xMin] + [$die xMax]) / 2) > 0.05 * [width $die]} { lappend bad "clk_core off the middle" }
  }
  foreach edge {north south} {
    if {![dict exists $edges $edge]} { lappend bad "no lane pins on the $edge edge"; continue }
    set previous_lane -1
    set previous_channel -1
    foreach item [lsort -real -index 0 [dict get $edges $edge]] {
      lassign $item x lane channel name
      if {$lane < $previous_lane} { lappend bad "$name out of lane order"; break }
      if {[string match dmd_level* $name] && $channel < $previous_channel} { lappend bad "$name out of channel order"; break }
      set previous_lane $lane
      if {[string match dmd_level* $name]} { set previous_channel $channel }
    }
  }
  if {[llength $bad]} {
    fail "pins: [llength $bad] misplaced, such as [lrange $bad 0 3]"
  } else {
    pass "pins: lanes over their partitions in channel order, sensor and regulator west, ring east, clk_core mid-north"
  }
}

# Partition: pin sides and the tracker macros
if {$level eq "rtm_part"} {
  incr checks
  set bad {}
  set width [width $die]
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {[llength [$term getBPins]] == 0} { lappend bad "$name unplaced"; continue }
    set edge [port_edge $term]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
    set lane [lane_of $name]
    if {$lane ne ""} {
      set side [expr {$lane < 2 ? "north" : "south"}]
      if {$edge ne $side} { lappend bad "$name on $edge" }
      continue
    }
    switch -glob $name {
      tok_* - temp_* - cfg_* - stat_* {
        if {$edge ni {north south}} { lappend bad "$name on $edge" }
        if {$x < $width / 3 || $x > 2 * $width / 3} { lappend bad "$name away from the middle" }
      }
      scan_in* - scan_out* {
        if {$edge ni {west east}} { lappend bad "$name on $edge" }
      }
    }
  }
  if {[llength $bad]} {
    fail "pins: [llength $bad] misplaced, such as [lrange $bad 0 3]"
  } else {
    pass "pins: lanes 0 and 1 north, lanes 2 and 3 south, shared ports near the middle, scan west and east"
  }

  # Trackers: a mirrored pair per lane, pin edges facing the lane's logic
  incr checks
  set bad {}
  set lanes [dict create]
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "fakeregfile_128x64"} continue
    if {![regexp {lane\W*(\d+)} [$macro getName] -> lane]} { lappend bad "[$macro getName] belongs to no lane"; continue }
    dict lappend lanes $lane $macro
  }
  set centres [dict create]
  foreach inst $cells {
    if {![regexp {lane\W*(\d+)} [$inst getName] -> lane]} continue
    set box [$inst getBBox]
    dict lappend centres $lane [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  if {[dict size $lanes] != 4} { lappend bad "trackers found for [dict size $lanes] lanes, not 4" }
  dict for {lane pair} $lanes {
    if {[llength $pair] != 2} { lappend bad "lane $lane has [llength $pair] trackers"; continue }
    if {![dict exists $centres $lane]} { lappend bad "lane $lane has no logic"; continue }
    set points [dict get $centres $lane]
    set logic_x [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}]
    set logic_y [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]
    set orients [lsort [lmap macro $pair { $macro getOrient }]]
    if {[lindex $orients 0] eq [lindex $orients 1] || $orients in {{R0 R180} {MX MY}}} {
      lappend bad "lane $lane trackers are not mirrored ($orients)"
    }
    foreach macro $pair {
      set box [$macro getBBox]
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set pins_x 0.0
      set pins_y 0.0
      set pins 0
      foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set pins_x [expr {$pins_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set pins_y [expr {$pins_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr pins
      }
      if {!$pins} { lappend bad "[$macro getName] has no signal pins"; continue }
      set pin_dx [expr {($pins_x / $pins - $centre_x) / [width $box]}]
      set pin_dy [expr {($pins_y / $pins - $centre_y) / [height $box]}]
      # Reduce the pins' offset to the edge that they lie on
      if {abs($pin_dx) >= abs($pin_dy)} {
        set facing [expr {$pin_dx > 0 ? ($logic_x - $centre_x) : ($centre_x - $logic_x)}]
        set edge [expr {$pin_dx > 0 ? "east" : "west"}]
      } else {
        set facing [expr {$pin_dy > 0 ? ($logic_y - $centre_y) : ($centre_y - $logic_y)}]
        set edge [expr {$pin_dy > 0 ? "north" : "south"}]
      }
      if {$facing <= 0} { lappend bad "[$macro getName] ([$macro getOrient]) has its pins on the $edge edge, away from lane $lane" }
    }
  }
  if {[llength $bad]} {
    fail "trackers: [lrange $bad 0 3]"
  } else {
    pass "trackers: four mirrored pairs, pin edges facing their lanes"
  }
}

finish
