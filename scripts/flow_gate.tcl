# Flow gate after detailed routing

# The flow's make sets the corners and their Liberty. mk/flow_gate.mk names the level's inputs and one mode in
# FLOW_GATE_* variables, and tools/project_checks.mk the tool messages that the gate reads. A session times one
# mode, and the layout checks run in the main mode's session alone.
set layout_checks {macros supply unrouted router_drc}
set mode_checks {unconstrained unmatched_sdc setup hold}
set ::results [dict create]

proc record {name ok figure} {
  if {![dict exists $::results $name]} { dict set ::results $name [list $ok $figure] }
}

proc cannot_run {names reason} {
  foreach name $names { record $name 0 "cannot run: $reason" }
}

# Run one check of this session, which fails if it cannot run
proc check {name body} {
  if {$name ni $::checks} return
  if {[catch {uplevel 1 $body} message] == 1} {
    cannot_run $name [lindex [split $message "\n"] 0]
  }
}

proc readable {file} {
  if {![file readable $file] || [file size $file] == 0} { error "$file is missing or empty" }
  return $file
}

proc ps {value} { format %+.1f $value }

proc count {number word {words ""}} {
  if {$words eq ""} { set words ${word}s }
  expr {$number == 1 ? "1 $word" : "$number $words"}
}

# List at most three examples
proc some {items {separator ", "}} {
  set text [join [lrange $items 0 2] $separator]
  if {[llength $items] > 3} { append text " and more" }
  return " ($text)"
}

foreach name {FLOW_GATE_LEVEL FLOW_GATE_MODE FLOW_GATE_LAYOUT FLOW_GATE_ODB FLOW_GATE_SPEF FLOW_GATE_SDC
              FLOW_GATE_ROUTE_LOG FLOW_GATE_DRC_REPORT FLOW_GATE_PENDING FLOW_GATE_OUT FLOW_GATE_SDC_MESSAGES
              FLOW_GATE_DRC_COUNT FLOW_GATE_DRC_ENTRY FLOW_GATE_UNCONSTRAINED CORNERS PROJECT_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flow_gate: FAIL $name is not set"
    exit 1
  }
}
if {![info exists ::env(FLOW_GATE_VARS)] || [catch {dict size $::env(FLOW_GATE_VARS)}]} {
  puts "flow_gate: FAIL FLOW_GATE_VARS is not a list of names and values"
  exit 1
}
source $::env(PROJECT_ROOT)/tools/hooks.tcl
set level $::env(FLOW_GATE_LEVEL)
set mode $::env(FLOW_GATE_MODE)
set out [file normalize $::env(FLOW_GATE_OUT)]
set corners $::env(CORNERS)
set timing_checks [lmap name $mode_checks { string cat $name / $mode }]
set ::checks [expr {$::env(FLOW_GATE_LAYOUT) ? [concat $layout_checks $timing_checks] : $timing_checks}]
file mkdir $out
puts "flow_gate: $level in mode $mode from $::env(FLOW_GATE_ODB) and [join $::env(FLOW_GATE_SDC) {, }]"

# Load the final database with the flow's corners
set loaded [expr {![catch {
  source $::env(SCRIPTS_DIR)/util.tcl
  if {[info exists ::env(PLATFORM_TCL)]} { source $::env(PLATFORM_TCL) }
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db [readable $::env(FLOW_GATE_ODB)]
} message]}]
if {!$loaded} { cannot_run $::checks "no database: $message" }
set block [ord::get_db_block]

# Macros and hardened blocks
# DEF writes LOCKED and FIRM as FIXED. The left edge stands on the site grid from the core's left edge, and
# the middle of every signal pin on a track of its layer, across the layer's direction.
check macros {
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set tracks [dict create]
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set patterns {}
    if {[$layer getDirection] eq "HORIZONTAL"} {
      for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} { lappend patterns [$grid getGridPatternY $index] }
    } else {
      for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} { lappend patterns [$grid getGridPatternX $index] }
    }
    dict set tracks [$layer getName] [list [$layer getDirection] $patterns]
  }
  set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
  if {![llength $macros]} { error "no macro or hardened block in the database" }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} { lappend faults "$name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name is outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} { lappend faults "$name is off the site grid" }
    set off_track 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      if {![dict exists $tracks [$layer getName]]} { incr off_track; continue }
      lassign [dict get $tracks [$layer getName]] direction patterns
      set pin [$iterm getBBox]
      if {$direction eq "HORIZONTAL"} {
        set middle [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
      } else {
        set middle [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
      }
      set on 0
      foreach pattern $patterns {
        lassign $pattern origin count step
        set index [expr {($middle - $origin) / $step}]
        if {$index == round($index) && $index >= 0 && $index < $count} { set on 1 }
      }
      if {!$on} { incr off_track }
    }
    if {$off_track} { lappend faults "$name has $off_track signal pins off their tracks" }
  }

  # Find overlapping pairs
  for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
      set b [[lindex $macros $second] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
      }
    }
  }
  set figure "[count [llength $faults] fault] in [count [llength $macros] macro]"
  if {[llength $faults]} { append figure [some $faults] }
  record macros [expr {![llength $faults]}] $figure
}

# Supply pins and nets
# Every supply pin of every instance, fill and taps included, must be on a supply net of its own kind, and
# every supply net in one piece.
check supply {
  set pins 0
  set unconnected {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set nets {}
  set broken {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    lappend nets [$net getName]
    set report [file join $out supply_[$net getName].rpt]
    file delete $report
    if {[catch {check_power_grid -net [$net getName] -error_file $report} whole] || $whole != 1} {
      lappend broken [$net getName]
    }
  }
  if {!$pins || ![llength $nets]} { error "no supply pins or nets" }
  set figure "[llength $unconnected] of $pins supply pins unconnected"
  if {[llength $unconnected]} { append figure [some $unconnected] }
  if {[llength $broken]} {
    append figure ", [join $broken {, }] not in one piece"
  } else {
    append figure ", [join $nets {, }] each in one piece"
  }
  record supply [expr {![llength $unconnected] && ![llength $broken]}] $figure
}

# Signal nets
# A net with two or more pins needs a wire, and the router's own wiring check counts opens and dead ends.
check unrouted {
  set nets 0
  set bare {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    if {[$net getWire] eq "NULL"} { lappend bare [$net getName] }
  }
  if {!$nets} { error "no signal nets with two pins" }
  set faults [wiring_fault_count]
  if {![string is integer -strict $faults]} { error "the wiring check gave no count" }
  set figure "[llength $bare] of $nets nets without wire"
  if {[llength $bare]} { append figure [some $bare] }
  append figure ", [count $faults {wiring fault}]"
  record unrouted [expr {![llength $bare] && $faults == 0}] $figure
}

# Router violations
# The router's count at its last pass, the entries of its report, the markers it stored in the database and
# a fresh check of the final layout must all be zero.
check router_drc {
  set last ""
  set handle [open [readable $::env(FLOW_GATE_ROUTE_LOG)]]
  foreach line [split [read $handle] "\n"] {
    set at [string first $::env(FLOW_GATE_DRC_COUNT) $line]
    if {$at >= 0} { set last [string range $line [expr {$at + [string length $::env(FLOW_GATE_DRC_COUNT)]}] end] }
  }
  close $handle
  if {![regexp {^\s*(\d+)} $last -> routed]} { error "no violation count in $::env(FLOW_GATE_ROUTE_LOG)" }

  if {![file readable $::env(FLOW_GATE_DRC_REPORT)]} { error "$::env(FLOW_GATE_DRC_REPORT) is missing" }
  set handle [open $::env(FLOW_GATE_DRC_REPORT)]
  set reported 0
  foreach line [split [read $handle] "\n"] {
    if {[string first $::env(FLOW_GATE_DRC_ENTRY) [string trim $line]] == 0} { incr reported }
  }
  close $handle

  set stored ""
  foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "DRC"} { set stored [$category getMarkerCount] }
  }
  if {$stored eq ""} { error "the database holds no router markers" }

  drt::check_drc -output_file [file join $out router_drc.rpt] -marker_name flow_gate
  set found ""
  foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "flow_gate"} { set found [$category getMarkerCount] }
  }
  if {$found eq ""} { error "the layout check stored no markers" }
  record router_drc [expr {$routed == 0 && $reported == 0 && $stored == 0 && $found == 0}] \
    "router $routed at its last pass, report $reported, stored $stored, final layout $found"
}

# Read the parasitics of every corner
set timed [expr {$loaded && ![catch {
  foreach corner $corners { read_spef -corner $corner [readable $::env(FLOW_GATE_SPEF)] }
} message]}]
if {$loaded && !$timed} { cannot_run $timing_checks "no parasitics: $message" }

# Read the mode's constraints on the built tree, as sign-off reads them
# The files are read in their order from the project's root, with the mode's variables and SIGNOFF_MODE set
# in Tcl and in the environment. One session holds every corner of the flow, so SIGNOFF_CORNER and
# SIGNOFF_ROLE are left unset, and a constraint that reads them fails here rather than take one corner's value.
# Object queries are wrapped for the read, so that one that finds nothing is counted. The tool resolves
# plain names and -clock values itself, with quiet queries, so those misses are counted by its messages.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
if {$timed} {
  set ::empty_queries {}
  foreach query $queries {
    rename $query ::flow_gate_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::flow_gate_QUERY {*}$args]]
      if {![llength $found] && "-quiet" ni $args} { lappend ::empty_queries "QUERY $args" }
      return $found
    }]
  }
  set ::clock_tree_built 1
  foreach name {SIGNOFF_CORNER SIGNOFF_ROLE} {
    unset -nocomplain ::$name ::env($name)
  }
  dict for {name value} [concat [list SIGNOFF_MODE $mode] $::env(FLOW_GATE_VARS)] {
    set ::$name $value
    set ::env($name) $value
  }
  cd $::env(PROJECT_ROOT)
  sta::redirect_string_begin
  set sdc_error [catch {
    foreach sdc $::env(FLOW_GATE_SDC) { read_sdc [readable $sdc] }
  } message]
  set messages [sta::redirect_string_end]
  foreach query $queries {
    rename $query {}
    rename ::flow_gate_$query $query
  }
  puts -nonewline $messages
  if {$sdc_error} {
    cannot_run $timing_checks "constraints not read: $message"
    set timed 0
  } else {
    set_propagated_clock [all_clocks]
  }
}

# Count the constraints that match nothing
check unmatched_sdc/$mode {
  if {!$timed} return
  set missed {}
  foreach line [split $messages "\n"] {
    foreach code $::env(FLOW_GATE_SDC_MESSAGES) {
      if {[string first $code $line] >= 0} { lappend missed [lindex [split [string trim $line] "."] 0] }
    }
  }
  set figure "[count [llength $::empty_queries] {empty query} {empty queries}], [count [llength $missed] message] of objects not found"
  if {[llength $::empty_queries]} { append figure [some $::empty_queries] }
  if {[llength $missed]} { append figure [some $missed "; "] }
  record unmatched_sdc/$mode [expr {![llength $::empty_queries] && ![llength $missed]}] $figure
}

# Count the unconstrained endpoints
check unconstrained/$mode {
  if {!$timed} return
  with_output_to_variable listing { set clean [check_setup -unconstrained_endpoints -verbose] }
  set handle [open [file join $out unconstrained.txt] w]
  puts -nonewline $handle $listing
  close $handle
  set count 0
  foreach line [split $listing "\n"] {
    if {[string first $::env(FLOW_GATE_UNCONSTRAINED) $line] >= 0} { regexp {(\d+)} $line -> count }
  }
  if {!$clean && !$count} { error "the constraint check failed without a count" }
  if {$clean && $count} { error "the constraint check passed and listed $count endpoints" }
  set figure [count $count endpoint]
  if {$count} {
    append figure [some [lmap line [split $listing "\n"] { if {[string match " *" $line]} { string trim $line } else continue }]]
  }
  record unconstrained/$mode $clean $figure
}

# Take the worst setup and hold slack at each corner
foreach {name side} {setup max hold min} {
  check $name/$mode {
    if {!$timed} return
    set ok 1
    set figures {}
    foreach corner $corners {
      set worst [worst_slack -$side -scene $corner]
      set total [total_negative_slack -$side -scene $corner]
      if {![string is double -strict $worst] || abs($worst) > 1e6} { error "no timed path at $corner" }
      if {$worst < 0} {
        set ok 0
        report_checks -path_delay $side -scene $corner -format end -group_path_count 5
      }
      lappend figures "$corner [ps $worst] ps (tns [ps $total])"
    }
    record $name/$mode $ok [join $figures ", "]
  }
}

# Read the pending rows
# A failure passes only while signoff/pending lists it as flow_gate/LEVEL/CHECK, or flow_gate/LEVEL/CHECK/MODE
# for a check of the constraints, where * may stand for any part. A row without * whose check passes must be
# taken off.
# An empty or absent list has no rows; one that exists and cannot be read fails.
set pending {}
set pending_file [file normalize $::env(FLOW_GATE_PENDING)]
if {[file exists $pending_file] && [catch {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match flow_gate/* $key]} { lappend pending $key }
  }
  close $handle
} message]} {
  puts "flow_gate: FAIL pending list not read: $message"
  exit 1
}

# Judge each check
set failed 0
set listed 0
foreach name $::checks {
  if {![dict exists $::results $name]} { record $name 0 "cannot run: no result" }
  lassign [dict get $::results $name] ok figure
  set key flow_gate/$level/$name
  set rows [lmap row $pending { if {[string match $row $key]} { set row } else continue }]
  if {$ok && $key in $pending} {
    puts "flow_gate: $level/$name FAIL $figure, met but still on the pending list"
    incr failed
  } elseif {$ok} {
    puts "flow_gate: $level/$name pass $figure"
  } elseif {[llength $rows]} {
    puts "flow_gate: $level/$name FAIL $figure, pending as [lindex $rows 0]"
    incr listed
  } else {
    puts "flow_gate: $level/$name FAIL $figure"
    incr failed
  }
}
puts "flow_gate: $level $mode [llength $::checks] checks, $failed failing, $listed pending"
exit [expr {$failed ? 1 : 0}]
