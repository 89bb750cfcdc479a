# Top scan chain stitching

# The flow sources this file inside a procedure, so the values that the procedures below read are global.
global scan_block scan_dbu scan_buffer strip_middle

set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDbUnitsPerMicron]
set scan_buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
if {$scan_buffer eq "NULL"} { utl::error FLW 951 "scan_stitch_top: no master $::env(SCAN_PORT_BUFFER)" }

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
    $iterm connect $net
  }
  return $net
}

proc port_center {name} {
  set box [[lindex [[$::scan_block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Remove buffers, inverters and ties that drive nothing any more, back to the port or gate behind them
proc prune {net} {
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  if {[llength [$net getBTerms]] > 0} return
  foreach driver $drivers {
    if {![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} return
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { prune $input }
  }
}

# Drive an output port from a net through a buffer of its own at the port
proc drive_port {name source} {
  set bterm [$::scan_block findBTerm $name]
  set old [$bterm getNet]
  # Rename the old net, which the chain may still use, since a netlist writer takes a net that bears a port's
  # name for the port itself, and the port would then have two drivers.
  if {$old ne "NULL"} {
    $bterm disconnect
    $old rename "${name}_core"
    prune $old
  }
  set net [odb::dbNet_create $::scan_block "${name}_scan"]
  $bterm connect $net
  set buffer [odb::dbInst_create $::scan_block $::scan_buffer "scan_out_buffer_[regsub -all {\W} $name {}]"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[port_center $name]
  $buffer setPlacementStatus PLACED
}

# Take an input port through a buffer of its own at the port, and return the buffered net
proc buffer_port {name} {
  set bterm [$::scan_block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
    $bterm connect $net
  }
  set index [regsub -all {\W} $name {}]
  set buffer [odb::dbInst_create $::scan_block $::scan_buffer "scan_in_buffer_$index"]
  set link [odb::dbNet_create $::scan_block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $link
  $buffer setLocation {*}[port_center $name]
  $buffer setPlacementStatus PLACED
  return $link
}

# Find the partitions, west to east
set partitions {}
foreach inst [$scan_block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
    lappend partitions [list $inst [lindex [$inst getLocation] 0]]
  }
}
set partitions [lmap entry [lsort -integer -index 1 $partitions] { lindex $entry 0 }]
set part_count [llength $partitions]
if {$part_count == 0} { utl::error FLW 952 "scan_stitch_top: no partitions" }
set chain_count $::env(SCAN_CHAINS)

set core [$scan_block getCoreArea]
set strip_middle [expr {([$core yMin] + [$core yMax]) / 2}]

# Collect the scan flops by clock, with each synchronizer's stages as one unit
# A synchronizer's first stage must feed its second stage alone, so the chain takes both in a row.
set units [dict create]
set paired {}
set flop_count 0
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flop_count
  set name [$inst getName]
  if {[string match {*sync_q*} $name]} {
    set first [$scan_block findInst [string map {sync_q meta_q} $name]]
    if {$first ne "NULL"} continue
  }
  set members [list $inst]
  if {[string match {*meta_q*} $name]} {
    set second [$scan_block findInst [string map {meta_q sync_q} $name]]
    if {$second eq "NULL"} { utl::error FLW 953 "scan_stitch_top: $name has no second stage" }
    lappend members $second
    lappend paired $name
  }
  set clock [[[$inst findITerm CLK] getNet] getName]
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $members $x $y]
}
puts "scan_stitch_top: $flop_count scan flops, [llength $paired] synchronizer first stages kept beside their second"

# Order a group of units along the band, west to east, south band first
proc band_order {group} {
  global strip_middle
  set south {}
  set north {}
  foreach unit $group {
    if {[lindex $unit 2] < $strip_middle} { lappend south $unit } else { lappend north $unit }
  }
  concat [lsort -integer -index 1 $south] [lsort -integer -index 1 $north]
}

# Link a list of units behind a net and return the last output
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
proc link_units {net units} {
  foreach unit $units {
    foreach inst [lindex $unit 0] {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [net_of [$inst findITerm QN] "[$inst getName]_scan"]
    }
  }
  return $net
}
proc unit_count {units} {
  set count 0
  foreach unit $units { incr count [llength [lindex $unit 0]] }
  return $count
}

# Stitch chains 0 to 7 behind the partitions
# The RTL chains the partitions west to east, each partition's scan outputs through clamps into the next one's
# scan inputs, and the last clamps drive scan_out. The top's own flops go between those last clamps and scan_out,
# the one place where they change no partition input. The strip is cut at the partitions' middles into
# segments, and each segment's flops, in band order, into one share a chain. A chain runs from the last clamp
# west through every other flop of its shares and back east through the rest, so that no link is longer than
# the gap between two shares: the scan links are timed in the functional mode too, and the partitions' scan
# outputs come late in the period.
set middles {}
foreach inst $partitions {
  set box [$inst getBBox]
  lappend middles [expr {([$box xMin] + [$box xMax]) / 2}]
}
set segments [lrepeat [expr {$part_count + 1}] {}]
foreach unit [dict get $units clk_core] {
  set x [lindex $unit 1]
  set segment 0
  while {$segment < $part_count && $x >= [lindex $middles $segment]} { incr segment }
  lset segments $segment [concat [lindex $segments $segment] [list $unit]]
}
set shares [lrepeat $chain_count {}]
foreach group $segments {
  set ordered [band_order $group]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * [llength $ordered] / $chain_count}]
    lset shares $chain [concat [lindex $shares $chain] [lrange $ordered $start [expr {$end - 1}]]]
    set start $end
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # Buffer the scan input at its port, ahead of the first partition
  set first_input [[lindex $partitions 0] findITerm "scan_in\[$chain\]"]
  set buffered [buffer_port "scan_in\[$chain\]"]
  $first_input disconnect
  $first_input connect $buffered

  set outbound {}
  set inbound {}
  set index 0
  foreach unit [lsort -integer -index 1 [lindex $shares $chain]] {
    if {[incr index] % 2} { lappend inbound $unit } else { lappend outbound $unit }
  }
  set share [concat [lreverse $outbound] $inbound]
  set bterm [$scan_block findBTerm "scan_out\[$chain\]"]
  set source [$bterm getNet]
  if {$source eq "NULL"} { utl::error FLW 954 "scan_stitch_top: scan_out\[$chain\] has no driver" }
  $bterm disconnect
  # Rename the clamp's net, which keeps the port's name once the port is off it, as drive_port does.
  $source rename "scan_out\[$chain\]_core"
  set net [link_units $source $share]
  drive_port "scan_out\[$chain\]" $net
  puts "scan_stitch_top: chain $chain, [unit_count $share] top flops behind the partitions' chain $chain"
  puts $chain_file "$chain [unit_count $share] $part_count"
}

# Stitch chain 8 through the clk_ring flops, west to east in each band, south first
set ring_chain $chain_count
set net [buffer_port "scan_in\[$ring_chain\]"]
set ring_units [band_order [dict get $units clk_ring]]
set ring_flops [unit_count $ring_units]
set net [link_units $net $ring_units]
drive_port "scan_out\[$ring_chain\]" $net
puts "scan_stitch_top: chain $ring_chain, $ring_flops clk_ring flops"
puts $chain_file "$ring_chain $ring_flops 0"
close $chain_file

# Check that every scan input is on a chain
set open 0
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} { incr open }
}
if {$open > 0} { utl::error FLW 955 "scan_stitch_top: $open flops still loop their output to their scan input" }
