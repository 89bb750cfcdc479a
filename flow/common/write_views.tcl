# Abstract and timing view of a saved stage

# Drop the port drivers from the constraints
# A timing model would count the clock port's driving cell into every arc.
set stage $::env(VIEW_STAGE)
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set lines [split [read $source] "\n"]
close $source
set target [open $::env(RESULTS_DIR)/${stage}_views.sdc w]
puts $target [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] "\n"]
close $target

# Load the stage with one corner
# With several corners loaded, every view takes the slow corner's clock to output.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb ${stage}_views.sdc

# Read the routed wires as sign-off extracts them
# On the router's own parasitics the release views were up to 14 ps optimistic in setup and 47 ps in hold
# against flat timing, which reads sign-off's. VIEW_SPEF names an OpenRCX extraction of the same layout.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  if {![file readable $::env(VIEW_SPEF)]} {
    puts "write_views: FAIL, $::env(VIEW_SPEF) is missing"
    exit 1
  }
  read_spef $::env(VIEW_SPEF)
} elseif {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string match {[4-6]_*} $stage]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the views
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
puts "write_views: $::env(DESIGN_NAME) $corner views of $stage in $::env(VIEW_DIR)"
