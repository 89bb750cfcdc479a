# Top clock taps

# Latest (slow corner, late) and earliest (fast corner, early) clock arrival at each group of clk_core sinks:
# every partition's clock pin, the top registers on the tap above it, and all top registers together.
proc report_top_clocks {title} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
      lappend partitions [list [$inst getName] [lindex [$inst getLocation] 0]]
    }
  }
  set partitions [lmap entry [lsort -integer -index 1 $partitions] { lindex $entry 0 }]

  # Group the registers by the tap that drives them, found by walking up the clock net to a tap net
  foreach name $partitions { set groups($name) {} }
  array set ends {}
  set all_late {}
  set all_early {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_full_name $clock }] clk_core] < 0} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend all_late $late
    lappend all_early $early
    set tap [top_clock_tap [[sta::sta_to_db_pin $pin] getNet]]
    if {[string is integer -strict $tap]} {
      lappend groups([lindex $partitions $tap]) [list $late $early]
    } elseif {$tap ne ""} {
      lappend ends($tap) [list $late $early]
    }
  }
  puts "$title"
  puts [format "  %-10s %8s %8s  %s" sinks late early "top registers on the tap: late mean min max, early mean min max"]
  foreach name $partitions {
    set pin [get_pins $name/clk_core]
    set values $groups($name)
    if {[llength $values] == 0} {
      puts [format "  %-10s %8.1f %8.1f  no top registers" $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
      continue
    }
    set late [lmap v $values { lindex $v 0 }]
    set early [lmap v $values { lindex $v 1 }]
    puts [format "  %-10s %8.1f %8.1f  %d: %.1f %.1f %.1f, %.1f %.1f %.1f" $name \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [llength $values] \
      [top_mean $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [top_mean $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  }
  foreach name [lsort [array names ends]] {
    set late [lmap v $ends($name) { lindex $v 0 }]
    set early [lmap v $ends($name) { lindex $v 1 }]
    puts [format "  %-10s %8s %8s  %d: %.1f %.1f %.1f, %.1f %.1f %.1f" "$name end" - - [llength $late] \
      [top_mean $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [top_mean $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  }
  if {[llength $all_late] > 0} {
    puts [format "  all %d top registers: late mean %.1f, %.1f to %.1f; early mean %.1f, %.1f to %.1f" \
      [llength $all_late] [top_mean $all_late] [tcl::mathfunc::min {*}$all_late] [tcl::mathfunc::max {*}$all_late] \
      [top_mean $all_early] [tcl::mathfunc::min {*}$all_early] [tcl::mathfunc::max {*}$all_early]]
  }
}

proc top_mean {values} {
  expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}
}

# Index of the trunk tap above a clock net, or empty if none
proc top_clock_tap {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[regexp {^clk_core_tap_(\w+)_net$} [$net getName] -> index]} { return $index }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {}} { return "" }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Mean of early and late rising arrival at a pin in one scene
proc top_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 962 "clock_balance: no clk_core arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

# Mean arrival of each tap's top registers and of the partition clock pins, in one scene
# Every tenth register is sampled, which is plenty for a mean.
proc top_latencies {scene} {
  set sums {}
  set index 0
  foreach pin [get_pins -hierarchical */CLK] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {![string match SDF* [[[$db_pin getInst] getMaster] getName]]} continue
    if {[incr index] % 10 != 0} continue
    set tap [top_clock_tap [$db_pin getNet]]
    if {$tap eq ""} continue
    dict lappend sums $tap [top_arrival $pin $scene]
  }
  set groups {}
  foreach tap [lsort -dictionary [dict keys $sums]] {
    dict set groups $tap [top_mean [dict get $sums $tap]]
  }
  set pins {}
  foreach pin [get_pins */clk_core] {
    if {[get_property [get_property $pin instance] ref_name] eq $::env(PARTITION)} {
      lappend pins [top_arrival $pin $scene]
    }
  }
  list $groups [top_mean $pins]
}

# Clock tree delay inside the partition from its clock pin to its registers, midway between the shortest and the
# longest that its timing view gives, at an input slew of 15 ps
proc partition_insertion {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  if {![regexp {lu_table_template\s*\(\s*template_4\s*\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;\s*index_1\s*\("([^"]+)"\)} \
      $text -> index]} {
    utl::error FLW 963 "clock_balance: no slew index for the clock tree paths in $lib_file"
  }
  set index [split [string map {" " ""} $index] ,]
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\s*\(template_4\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> row]} {
      utl::error FLW 964 "clock_balance: no ${kind}_clock_tree_path in $lib_file"
    }
    set row [split [string map {" " ""} $row] ,]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {[lindex $index $i] >= 15 || $i == [llength $index] - 1} break
    }
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $row [expr {$i - 1}]]
    set y1 [lindex $row $i]
    lappend values [expr {$y0 + ($y1 - $y0) * (15.0 - $x0) / ($x1 - $x0)}]
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# Differences between each tap's registers and the partitions' registers, at the slow and the fast corner
# The registers of every tap are to see the clock when the partitions' registers do: at the partition pins'
# arrival plus the clock tree delay inside the partition, midway between the shortest and the longest that its
# timing views give.
proc tap_needs {label} {
  set insertion [dict create slow [partition_insertion $::env(PARTITION_SLOW_LIB)] \
    fast [partition_insertion $::env(PARTITION_FAST_LIB)]]
  set needs {}
  foreach scene {slow fast} {
    lassign [top_latencies $scene] groups pins
    set target [expr {$pins + [dict get $insertion $scene]}]
    puts [format "%s: %s corner, partition pins %.1f ps, target %.1f ps, taps %s" $label $scene $pins $target \
      [join [lmap {tap time} $groups { format %s:%.1f $tap $time }] " "]]
    dict for {tap time} $groups { dict set needs $tap $scene [expr {$target - $time}] }
  }
  return $needs
}

# Lengthen each tap's delay chain by what its registers lack, and return the new cells
# A chain of buffers ahead of each tap buffer makes up the difference at the slow and the fast corner together:
# RVT stages grow more from fast to slow than LVT ones, and the mix of the two that comes nearest at both
# corners is taken. A tap whose registers are late already gets nothing.
proc balance_taps {label} {
  set block [ord::get_db_block]
  set cells $::env(CTS_DELAY_CELLS)
  set delays [list [lrange $::env(CTS_DELAY_STAGES) 0 1] [lrange $::env(CTS_DELAY_STAGES) 2 3]]
  set added {}
  dict for {tap need} [tap_needs $label] {
    set best {}
    for {set rvt_count 0} {$rvt_count <= 16} {incr rvt_count} {
      for {set lvt_count 0} {$lvt_count <= 16} {incr lvt_count} {
        set worst 0
        foreach scene {slow fast} index {0 1} {
          set made [expr {$rvt_count * [lindex $delays 0 $index] + $lvt_count * [lindex $delays 1 $index]}]
          set worst [expr {max($worst, abs($made - [dict get $need $scene]))}]
        }
        if {$best eq {} || $worst < [lindex $best 0]} { set best [list $worst $rvt_count $lvt_count] }
      }
    }
    lassign $best error rvt_count lvt_count
    puts [format "%s: tap %s needs %.1f ps slow and %.1f fast, given %d %s and %d %s" $label $tap \
      [dict get $need slow] [dict get $need fast] $rvt_count [lindex $cells 0] $lvt_count [lindex $cells 1]]
    if {$rvt_count + $lvt_count == 0} continue

    # Put the new stages between the tap buffer and what drives it, so that each stage drives the next alone
    set tap_buffer [$block findInst clk_core_tap_$tap]
    set net [[$tap_buffer findITerm A] getNet]
    unset_dont_touch [get_cells clk_core_tap_$tap]
    unset_dont_touch [get_nets [$net getName]]
    set upstream $net
    lassign [$tap_buffer getLocation] x y
    set stage 0
    while {[$block findInst clk_core_delay_${tap}_$stage] ne "NULL"} { incr stage }
    foreach cell $cells count [list $rvt_count $lvt_count] {
      set master [[ord::get_db] findMaster $cell]
      for {set i 0} {$i < $count} {incr i} {
        set name clk_core_delay_${tap}_$stage
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend added $name
        set net $output
        incr stage
      }
    }
    [$tap_buffer findITerm A] disconnect
    [$tap_buffer findITerm A] connect $net
    set_dont_touch [get_cells clk_core_tap_$tap]
    set_dont_touch [get_nets [$upstream getName]]
  }
  return $added
}

# Hold the delay chains as they are
proc hold_chains {names} {
  foreach name $names {
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets ${name}_net]
  }
}
