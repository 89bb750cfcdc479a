# Hold ECO on the routed top

# The routed design's hold is read once more on parasitics that follow sign-off's wires (flow/common/
# extract_rcx.tcl), in the functional mode and with the scan controls held at 1 as scan shift holds them.
# Before each data pin whose fast-corner hold slack is under ECO_HOLD_MARGIN, hold cells go in one at a time
# until the pin meets the margin, with the new nets unannotated (their wires and the shortened driver net then
# count as nothing, which makes the data earlier and the estimate safe). Only the new cells are legalized, the
# touched nets alone lose their wires, and the router routes them again. The flow gate times every mode on a new
# extraction of the final design afterwards.
#
# Environment beyond the flow's: ECO_SPEF (the routed design's parasitics), ECO_HOLD_MARGIN (ps), ECO_HOLD_CELL,
# ECO_MAX_CELLS (hold cells at one pin at most) and ECO_SCAN_PORTS (the ports that scan shift holds at 1).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

foreach name {ECO_SPEF ECO_HOLD_MARGIN ECO_HOLD_CELL ECO_MAX_CELLS ECO_SCAN_PORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { utl::error FLW 970 "eco_hold: $name is not set" }
}
if {![file readable $::env(ECO_SPEF)] || [file size $::env(ECO_SPEF)] == 0} {
  utl::error FLW 971 "eco_hold: $::env(ECO_SPEF) is missing or empty"
}
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(ECO_SPEF) }

# Read the constraints again on the extracted routes
# The port delays then count from the registers' mean clock arrival on these parasitics, as at sign-off. With
# the routed stage's written constraints, whose delays are fixed numbers, the reference stood 4.7 ps off on one
# run, and five input ports that the ECO read at 3 ps of hold failed the flow gate at -1.7 ps.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set margin $::env(ECO_HOLD_MARGIN)
set cell $::env(ECO_HOLD_CELL)
if {[get_lib_cells -quiet */$cell] eq ""} { utl::error FLW 972 "eco_hold: no library cell $cell" }

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

# Data pins whose hold slack is under the margin, with the worst slack of each, in the present case analysis
proc short_ends {margin} {
  set ends {}
  foreach path [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set pin [$path pin]
    set slack [$path slack]
    set name [get_full_name $pin]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} { dict set ends $name $slack }
  }
  return $ends
}

# Worst hold slack at one pin or output port, over the functional case analysis and scan shift's
proc pin_slack {name} {
  set end [get_pins -quiet $name]
  if {$end eq ""} { set end [get_ports $name] }
  set worst ""
  foreach value {0 1} {
    set_case_analysis $value [get_ports $::env(ECO_SCAN_PORTS)]
    set paths [sta::find_timing_paths -path_delay min -to $end -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { utl::error FLW 976 "eco_hold: no hold path ends at $name" }
    set slack [[lindex $paths 0] slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  set_case_analysis 0 [get_ports $::env(ECO_SCAN_PORTS)]
  return $worst
}

set ends [short_ends $margin]
set_case_analysis 1 [get_ports $::env(ECO_SCAN_PORTS)]
dict for {name slack} [short_ends $margin] {
  if {![dict exists $ends $name] || $slack < [dict get $ends $name]} { dict set ends $name $slack }
}
set_case_analysis 0 [get_ports $::env(ECO_SCAN_PORTS)]
puts "eco_hold: [dict size $ends] data pins under $margin ps of hold slack"
dict for {name slack} $ends { puts "eco_hold: before [ps $slack] ps at $name" }

# A cell's data pin takes hold cells in front of it. An output port takes them after its driver, each new
# cell then driving the port, so that the chain stands between the driver and the port.
set touched {}
set added {}
if {[dict size $ends] > 0} {
  remove_fillers
  global_route -start_incremental
  set index 0
  dict for {name slack} $ends {
    set pin [get_pins -quiet $name]
    set bterm "NULL"
    if {$pin ne ""} {
      set iterm [sta::sta_to_db_pin $pin]
      set box [[$iterm getInst] getBBox]
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
        utl::error FLW 973 "eco_hold: $name is neither a cell's pin nor an output port"
      }
      set driver ""
      foreach term [[$bterm getNet] getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
      }
      if {$driver eq ""} { utl::error FLW 977 "eco_hold: no cell drives $name" }
      set box [$driver getBBox]
    }
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set count 0
    while {$slack * 1e12 < $margin} {
      if {$count == $::env(ECO_MAX_CELLS)} {
        utl::error FLW 974 "eco_hold: $name still has [ps $slack] ps after $count hold cells"
      }
      if {$bterm eq "NULL"} {
        set old_net [$iterm getNet]
        lappend touched [$old_net getName]
        set inst [insert_buffer -buffer_cell [get_lib_cells */$cell] -load_pins $pin -location $location \
                    -buffer_name eco_hold_${index} -net_name eco_hold_net_${index}]
        lappend touched [[$iterm getNet] getName]
      } else {
        set old_net [$bterm getNet]
        lappend touched [$old_net getName]
        set inst [insert_buffer -buffer_cell [get_lib_cells */$cell] -net [get_nets [$old_net getName]] \
                    -location $location -buffer_name eco_hold_${index} -net_name eco_hold_net_${index}]
        lappend touched [[$bterm getNet] getName]
      }
      incr index
      incr count
      lappend added [sta::sta_to_db_inst $inst]
      set slack [pin_slack $name]
    }
    puts "eco_hold: $count hold cells before $name, [ps $slack] ps estimated"
  }

  # Legalize the new cells alone
  set kept {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED}} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept { $inst setPlacementStatus PLACED }
  check_placement

  # Route the touched nets again
  set touched [lsort -unique $touched]
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 975 "eco_hold: net $name is gone" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
puts "eco_hold: [llength $added] hold cells added, [llength [lsort -unique $touched]] nets routed again"
write_db $::env(RESULTS_DIR)/5_4_eco.odb
