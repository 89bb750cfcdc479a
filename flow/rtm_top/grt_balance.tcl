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
