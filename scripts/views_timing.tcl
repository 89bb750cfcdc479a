# Top timing over the partition's hand-off views

# The session reads the top as sign-off does, from its database with each partition copy as a block timed by the
# view, so that the same port budgets and paths come out. It writes the copies' boundary figures.
proc stop {message} {
  puts "views_timing: FAIL $message"
  exit 1
}

foreach name {VIEWS_MODE VIEWS_CORNER VIEWS_ROOT VIEWS_DATABASE VIEWS_SPEF VIEWS_LIBERTY VIEWS_MACROS VIEWS_PART_LIBERTY
              VIEWS_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set root $::env(VIEWS_ROOT)
set sdc [file join $root constraints rtm_top_$mode.sdc]
foreach file [list $sdc $::env(VIEWS_DATABASE) $::env(VIEWS_SPEF) $::env(VIEWS_PART_LIBERTY) {*}$::env(VIEWS_MACROS)] {
  if {![file readable $file] || [file size $file] == 0} { stop "$mode $corner: $file is missing or empty" }
}
puts "views_timing: $mode at $corner over [file tail $::env(VIEWS_PART_LIBERTY)]"

# Read the corner's cells, the macros and the partition's view
suppress_message STA 1212
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain [file join $::env(VIEWS_LIBERTY) asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]]
    if {[llength $found] != 1} { stop "$mode $corner: [llength $found] Liberty files for $group $vt" }
    lappend libraries [lindex $found 0]
  }
}
foreach library [concat $libraries $::env(VIEWS_MACROS) [list $::env(VIEWS_PART_LIBERTY)]] { read_liberty $library }

# Read the top's layout and parasitics
read_db $::env(VIEWS_DATABASE)
set partitions [lsort [lmap instance [get_cells -quiet -filter "ref_name == rtm_part" *] { get_full_name $instance }]]
if {[llength $partitions] != 8} { stop "$mode $corner: [llength $partitions] partition instances, not 8" }
read_spef $::env(VIEWS_SPEF)

# Read the mode's constraints after the clock tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  puts "views_timing: note: [get_name $clock] budgets count from [format %.1f [mean_clock_arrival [get_name $clock]]] ps"
}

# Report the worst paths, then the boundary figures
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 1 -format end
  report_checks -path_delay $delay -fields {slew cap input_pins} -digits 1
}
source [file join $root scripts boundary_figures.tcl]
write_boundary_figures $partitions clk_core $::env(VIEWS_RESULT)
