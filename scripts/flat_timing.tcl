# Flat timing across the hierarchy

# One session times one mode at one corner, with the inputs that mk/checks.mk names in FLAT_* variables.
# A placed top (FLAT_TOP_SPEF "none") has no clock tree and no wires yet. Its wires are then not counted and
# every clock is ideal, the partitions' trees included, so that the figures show the data paths alone.
proc stop {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_TOP_SPEF FLAT_PART_SPEF
              FLAT_LIBERTY FLAT_MACROS FLAT_PENDING FLAT_RESULT FLAT_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set root $::env(FLAT_ROOT)
set sdc [file join $root constraints rtm_top_$mode.sdc]
set inputs [list $sdc $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) $::env(FLAT_PART_SPEF) {*}$::env(FLAT_MACROS)]
if {$::env(FLAT_TOP_SPEF) ne "none"} { lappend inputs $::env(FLAT_TOP_SPEF) }
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} { stop "$mode $corner: $file is missing or empty" }
}
puts "flat_timing: $mode at $corner"

# Read the corner's cells, LVT first for the units, then the macros
# The kit has two releases of some groups, so each group's release is named as the platform names it.
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain [file join $::env(FLAT_LIBERTY) asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]]
    if {[llength $found] != 1} { stop "$mode $corner: [llength $found] Liberty files for $group $vt" }
    lappend libraries [lindex $found 0]
  }
}
foreach library [concat $libraries $::env(FLAT_MACROS)] { read_liberty $library }

# Link the top over the partition's netlist
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rtm_top
set partitions [get_cells -quiet -filter "ref_name == rtm_part" *]
if {[llength $partitions] != 8} { stop "$mode $corner: [llength $partitions] partition instances, not 8" }
set part_names [lsort [lmap instance $partitions { get_full_name $instance }]]
foreach instance $part_names {
  set inside [llength [get_cells -quiet $instance/*]]
  if {$inside < 1000} { stop "$mode $corner: $instance holds $inside cells, so the partition's netlist was not linked into it" }
}
puts "flat_timing: partitions $part_names, [llength [get_cells -quiet [lindex $part_names 0]/*]] cells at the first level of each"

# Escape the brackets of escaped bus names in a SPEF's name map
# The layout tools write bit 1 of the bus \g_scan[7].scan_clamped as g_scan[7]\.scan_clamped[1], which the
# SPEF reader cannot find in the netlist, so those nets would keep no parasitics. A corrected copy is read.
proc readable_spef {spef} {
  set handle [open $spef]
  set text [read $handle]
  close $handle
  set count [regsub -all {([^\\])\[([0-9]+)\]\\\.} $text {\1\\[\2\\]\\.} text]
  if {$count == 0} { return $spef }
  set copy [file rootname $::env(FLAT_RESULT)].[file tail $spef]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  puts "flat_timing: note: $count bus names escaped in a copy of [file tail $spef]"
  return $copy
}

# Read the parasitics, the top's over its own nets and the partition's under each copy
set placed [expr {$::env(FLAT_TOP_SPEF) eq "none"}]
if {$placed} {
  puts "flat_timing: note: placed top, so its wires are not counted and the clocks are ideal"
} else {
  read_spef [readable_spef $::env(FLAT_TOP_SPEF)]
}
set part_spef [readable_spef $::env(FLAT_PART_SPEF)]
foreach instance $part_names {
  read_spef -path $instance $part_spef
}
with_output_to_variable annotation { report_parasitic_annotation }
puts "flat_timing: note: parasitics: [string map {"\n" " "} [string trim $annotation]]"

# Cut the partitions' clock inputs while the constraints are read
# Sign-off times the top with each partition as a block, so the top's port budgets count from the mean clock
# arrival at the top's own registers. Flat, the mean took in the partitions' registers too, whose clock comes
# later, and every top port path read 9.5 ps worse at SS than in sign-off.
set partition_clocks {}
foreach instance $part_names {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk_core] -filter "direction == input"] {
    if {![$pin is_hierarchical]} { lappend partition_clocks $pin }
  }
}
if {[llength $partition_clocks] < [llength $part_names]} { stop "$mode $corner: the partitions' clock inputs were not found" }
set_disable_timing $partition_clocks

# Read the mode's constraints as sign-off does, after the clock tree
set ::clock_tree_built [expr {!$placed}]
read_sdc $sdc
if {!$placed} { set_propagated_clock [all_clocks] }
set top_means {}
foreach clock [all_clocks] {
  lappend top_means [get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]]
}
unset_disable_timing $partition_clocks
foreach {clock top_mean} $top_means {
  puts "flat_timing: note: $clock budgets count from $top_mean ps, the top registers' mean, against [format %.1f [mean_clock_arrival $clock]] ps for the whole die"
}

# Derate the memories inside the partitions, which have a typical view only, as the partition's constraints do
set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x64 */fakeregfile_64x64}]
if {[llength $typical_only] != 3} { stop "$mode $corner: the memories' Liberty cells were not found" }
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Name where a path pin lies: a port, the top's own logic or a partition. Slacks of paths are in the
# session's unit, ps as the Liberty gives it.
proc place_of {pin} {
  if {[$pin is_top_level_port]} { return port }
  if {[regexp {^u_part_[0-9]+/} [get_full_name $pin]]} { return partition }
  return top
}

# Measure setup and hold, and sort the failing paths by where they start and end
set figures {}
foreach {check delay} {setup max hold min} {
  set worst_of [dict create]
  set worst [sta::worst_slack_cmd $delay]
  set total [sta::total_negative_slack_cmd $delay]
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst_ps [expr {$worst > 1e20 ? "none" : [format %.1f [expr {$worst * 1e12}]]}]
  set total_ps [format %.1f [expr {$total * 1e12}]]
  puts [format "flat_timing: %-6s %-5s %-2s worst %8s ps  total %10s ps  %d failing endpoints" $mode $check $corner $worst_ps $total_ps [llength $paths]]
  lappend figures [list $check $worst_ps $total_ps [llength $paths]]
  set kinds [dict create]
  foreach path $paths {
    set kind "[place_of [get_property $path startpoint]] to [place_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    dict incr kinds $kind
    if {![dict exists $worst_of $kind] || $slack < [dict get $worst_of $kind]} { dict set worst_of $kind $slack }
  }
  dict for {kind count} $kinds {
    puts [format "flat_timing: %-6s %-5s %-2s %5d failing from %s, worst %.1f ps" $mode $check $corner $count $kind [dict get $worst_of $kind]]
  }
  if {[llength $paths]} {
    report_checks -path_delay $delay -group_path_count 5 -format end
    report_checks -path_delay $delay -fields {slew cap input_pins} -digits 1
  } else {
    report_checks -path_delay $delay -group_path_count 1 -format end
    report_checks -path_delay $delay -fields {slew cap input_pins} -digits 1
  }
}

# Write the partitions' boundary figures for the views' correlation
if {[info exists ::env(FLAT_BOUNDARY)] && $::env(FLAT_BOUNDARY) ne ""} {
  source [file join $root scripts boundary_figures.tcl]
  write_boundary_figures $part_names clk_core $::env(FLAT_BOUNDARY)
}

# Judge each check against the pending list
# A miss passes only while signoff/pending lists it as flat_timing/CHECK/MODE/CORNER, where * may stand for
# any part. A row without * whose check is met must be taken off.
set pending {}
if {[file readable $::env(FLAT_PENDING)]} {
  set handle [open $::env(FLAT_PENDING)]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match flat_timing/* $key]} { lappend pending $key }
  }
  close $handle
}
set handle [open $::env(FLAT_RESULT) w]
set failed 0
foreach figure $figures {
  lassign $figure check worst_ps total_ps count
  set key flat_timing/$check/$mode/$corner
  set listed 0
  foreach row $pending {
    if {[string match $row $key]} { set listed 1 }
  }
  if {($worst_ps eq "none" || $worst_ps >= 0) && $key in $pending} {
    set verdict "fail, met but still on the pending list"
    incr failed
  } elseif {$worst_ps eq "none" || $worst_ps >= 0} {
    set verdict pass
  } elseif {$listed} {
    set verdict pending
  } else {
    set verdict fail
    incr failed
  }
  puts $handle [join [list $key $worst_ps $total_ps $count $verdict] \t]
  puts "flat_timing: $key $verdict"
}
close $handle
exit [expr {$failed ? 1 : 0}]
