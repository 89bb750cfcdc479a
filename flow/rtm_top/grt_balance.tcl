# Tap balance on the global routes

# The tree builder's wire estimate is slower than the routed trees, which left every tap's registers up to 57 ps
# ahead of the partitions' at the slow corner once extracted. Each tap's chain is lengthened again here, on the
# global routes, and setup and hold are repaired on the new clock.
source [file join [file dirname [info script]] clock_balance.tcl]

# Lengthen the chains
global_route -start_incremental
estimate_parasitics -global_routing
set added [balance_taps grt]
detailed_placement
global_route -end_incremental
hold_chains $added
estimate_parasitics -global_routing
tap_needs grt

# Repair setup and hold on the new clock
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair slew and load on the scan enable and test mode trees
# The functional constraints hold scan_en and test_mode at 0, so no repair before this one sees their trees,
# and sign-off, which checks slew in every mode, read 364 ps against 320 at the loads of an INVx1 in the scan
# enable tree. With a tenth of each limit in hand here, two of their pins still read 2 to 3% over once
# extracted, so these trees keep a quarter.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 25 -cap_margin 25
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Buffer again every input port that the repair left driving logic
# Hold repair on the global routes can take out the buffer behind a port, and sign-off wants one there.
set block [ord::get_db_block]
global_route -start_incremental
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {$bare} {
    puts "grt: buffering input port [$bterm getName] again"
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] -buffer_name port_buffer
  }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
