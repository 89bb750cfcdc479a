# Scan chain stitching

# The flow sources this file inside a procedure, so the values that the procedures below read are declared global.
global scan_block scan_dbu

set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 931 "scan_stitch: no master $::env(SCAN_PORT_BUFFER)"
}

proc port_net {name} {
  global scan_block
  set bterm [$scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "scan_stitch: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block $name]
    $bterm connect $net
  }
  return $net
}

proc port_location {name} {
  global scan_block scan_dbu
  set box [[lindex [[$scan_block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops by place
# Global placement has run, so every flop has a location. The scan input of each is still looped to its own
# output.
set flops {}
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  utl::error FLW 933 "scan_stitch: no scan flops"
}
puts "scan_stitch: $flop_count scan flops in $chain_count chains"

# Cut the flops into horizontal bands of equal count
# Chain k takes the k-th band from the south, as scan_in[k] and scan_out[k] lie in that order on the west and
# east edges. Inside a band the chain runs west to east through columns of about 32 flops, up one column and
# down the next, so that each link is short.
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set column_size 32
set start 0
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set band [lrange $flops $start [expr {$end - 1}]]
  set start $end

  set band [lsort -integer -index 1 $band]
  set ordered {}
  set column 0
  for {set first 0} {$first < [llength $band]} {incr first $column_size} {
    set cells [lrange $band $first [expr {$first + $column_size - 1}]]
    if {$column % 2 == 0} {
      lappend ordered {*}[lsort -integer -index 2 $cells]
    } else {
      lappend ordered {*}[lsort -integer -decreasing -index 2 $cells]
    }
    incr column
  }

  # Buffer the scan input at its port
  set input_net [port_net "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $scan_block $buffer_master "scan_in_buffer_$chain"]
  set link [odb::dbNet_create $scan_block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $link
  $buffer setLocation {*}[port_location "scan_in\[$chain\]"]
  $buffer setPlacementStatus PLACED

  # Link each flop's scan input to the previous output
  set length 0
  set wire 0
  set previous {}
  foreach entry $ordered {
    lassign $entry inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $link
    set output [$inst findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $scan_block "[$inst getName]_scan"]
      $output connect $link
    }
    if {$previous ne {}} {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    incr length
  }
  set first_flop [[lindex $ordered 0 0] getName]
  set last_flop [[lindex $ordered end 0] getName]

  # Drive scan_out through a buffer at its port
  # Synthesis ties the RTL's scan outputs low, and placement leaves a tie cell or a buffer behind a tie cell
  # on each. A tie cell that drives the port gives way to a new buffer, and one left without loads is removed.
  set output_net [port_net "scan_out\[$chain\]"]
  set driver {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne {} && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    set driver [odb::dbInst_create $scan_block $buffer_master "scan_out_buffer_$chain"]
    [$driver findITerm Y] connect $output_net
    [$driver findITerm A] connect $link
  } elseif {$driver ne {} && [string match BUF* [[$driver getMaster] getName]]} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $link
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  } else {
    utl::error FLW 934 "scan_stitch: scan_out\[$chain\] is driven by neither a tie cell nor a buffer"
  }
  $driver setLocation {*}[port_location "scan_out\[$chain\]"]
  $driver setPlacementStatus PLACED

  puts [format "scan_stitch: chain %d, %d flops, %.0f um of links, from %s to %s" \
    $chain $length [expr {double($wire) / $scan_dbu}] $first_flop $last_flop]
  puts $chain_file "$chain $length $first_flop $last_flop"
}
close $chain_file

# Check that every scan input is on a chain
set open 0
foreach entry $flops {
  set inst [lindex $entry 0]
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] eq [[$inst findITerm QN] getNet]} {
    incr open
  }
}
if {$open > 0} {
  utl::error FLW 935 "scan_stitch: $open flops still loop their output to their scan input"
}
