# Time the hand-off views as a new user would

# One session reads one level's views for one mode at one corner, named in TRY_* variables. Each read is
# reported as read or not read, and the session fails if any was not.
foreach name {TRY_TOP TRY_MODE TRY_CORNER TRY_LEFS TRY_CELL_LIBERTY TRY_LIBERTY TRY_NETLIST TRY_SPEF TRY_SDC TRY_MODEL} {
  if {![info exists ::env($name)]} {
    puts "try_timing: FAIL $name is not set"
    exit 1
  }
}
set top $::env(TRY_TOP)
set corner $::env(TRY_CORNER)
set label "$top $::env(TRY_MODE) $corner"
set missed {}
source [file join [file dirname [info script]] liberty.tcl]

proc attempt {what command} {
  if {[catch {uplevel #0 $command} message]} {
    puts "try_timing: $::label: not read: $what: [string map {"\n" " "} $message]"
    lappend ::missed $what
    return 0
  }
  puts "try_timing: $::label: read $what"
  return 1
}

# Read the abstracts, technology first
foreach lef $::env(TRY_LEFS) {
  attempt [file tail $lef] [list read_lef $lef]
}

# Read the cells at this corner, then the memories and blocks
if {[catch {corner_libraries $::env(TRY_CELL_LIBERTY) $corner} libraries]} {
  puts "try_timing: $label: not read: cell Liberty: $libraries"
  lappend missed "cell Liberty"
  set libraries {}
}
set count 0
foreach library $libraries {
  if {![catch {read_liberty $library}]} { incr count }
}
puts "try_timing: $label: read $count of [llength $libraries] cell Liberty files at $corner"
if {$count != 15} { lappend missed "cell Liberty" }
foreach library $::env(TRY_LIBERTY) {
  attempt [file tail $library] [list read_liberty $library]
}

# Link the netlist and read its parasitics and constraints
set linked [expr {[attempt [file tail $::env(TRY_NETLIST)] [list read_verilog $::env(TRY_NETLIST)]]
                  && [attempt "link of $top" [list link_design $top]]}]
if {!$linked} {
  puts "try_timing: $label: FAIL nothing to time, not read: [join $missed {, }]"
  exit 1
}
puts "try_timing: $label: $top has [llength [get_cells *]] instances and [llength [get_ports *]] ports"
attempt [file tail $::env(TRY_SPEF)] [list read_spef $::env(TRY_SPEF)]
report_parasitic_annotation
set constrained [attempt [file tail $::env(TRY_SDC)] [list read_sdc $::env(TRY_SDC)]]

# Time it
if {$constrained} {
  report_checks -path_delay max -fields {slew cap} -digits 1
  report_checks -path_delay min -fields {slew cap} -digits 1
  report_tns -max
  report_tns -min
  foreach {check delay} {setup max hold min} {
    set worst [sta::worst_slack_cmd $delay]
    set total [sta::total_negative_slack_cmd $delay]
    set worst_ps [expr {$worst > 1e20 ? "none" : [format %.1f [expr {$worst * 1e12}]]}]
    puts [format "try_timing: %-22s %-5s worst %8s ps  total %9.1f ps" $label $check $worst_ps [expr {$total * 1e12}]]
  }
}

# Hold the ports to the abstract and to the level's own timing model
# The abstract adds the supply pins and the model the names of its buses, which are not missing ports.
proc minus {from names} {
  lmap name $from { if {$name in $names} continue; set name }
}
set ports [lmap port [get_ports *] { get_name $port }]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "try_timing: $label: not read: no abstract of $top"
  lappend missed "abstract of $top"
} else {
  set pins [lmap term [$master getMTerms] { $term getName }]
  puts [format "try_timing: %s: abstract %.3f x %.3f um, %d pins, ports without a pin: %d, pins without a port: %s" \
    $label [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $pins] \
    [llength [minus $ports $pins]] [join [minus $pins $ports] { }]]
  if {[llength [minus $ports $pins]]} { lappend missed "pins of the abstract" }
}
if {[attempt [file tail $::env(TRY_MODEL)] [list read_liberty $::env(TRY_MODEL)]]} {
  set model [get_lib_cells -quiet */$top]
  set model_pins [lmap pin [get_lib_pins -quiet [lindex [get_full_name $model] 0]/*] { get_name $pin }]
  puts "try_timing: $label: model [get_full_name $model], [llength $model_pins] pins and buses,\
    ports without a pin: [llength [minus $ports $model_pins]]"
  if {[llength [minus $ports $model_pins]]} { lappend missed "pins of the timing model" }
}

# Verdict
if {[llength $missed]} {
  puts "try_timing: $label: FAIL not read: [join $missed {, }]"
  exit 1
}
puts "try_timing: $label: every view read"
exit 0
