# Port buffers beside their pins

# Setup repair moves cells, and it drew the buffers behind the input ports toward their loads: at release 1.0
# a third of the 283 data inputs had their first gate over 10 um from the pin, up to 75 um. The timing views
# lump such a wire's capacitance at the pin and lose its resistance, and seven input pins read up to 3.0 ps
# more hold slack in the views than in flat timing of the top. Each data input now drives one buffer at its
# pin, which drives the wire, and the repair that follows moves no cell.
# The outputs had the same fault the other way round. Each output's last buffer stood up to about 30 um from
# its pin, so its wire's resistance lay between the buffer and the top's load. The timing model samples a
# clock-to-output arc at a few loads and interpolates between them, and over such a wire the delay is not linear
# in the load: at release 1.1 seven outputs of every partition read up to 8.6 ps more hold slack in the views
# than in flat timing of the top. Each data output is now driven by one buffer at its pin.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]

proc port_last_buffer {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} { return NULL }
  set iterm [lindex $iterms 0]
  if {![$iterm isOutputSignal]} { return NULL }
  set inst [$iterm getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} { return NULL }
  return $inst
}

proc port_first_buffer {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} { return NULL }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} { return NULL }
  return $inst
}

# Put a buffer behind every data input, and move each to its pin's edge of the core
global_route -start_incremental
set moved 0
set added 0
set moved_out 0
set added_out 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[string match clk* $name] || $name in {scan_en test_mode}} continue
    set inst [port_first_buffer $bterm]
    if {$inst eq "NULL"} {
      insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [[$bterm getNet] getName] -buffer_name port_buffer
      set inst [port_first_buffer $bterm]
      if {$inst eq "NULL"} { utl::error FLW 951 "port_buffers: no buffer behind $name after insertion" }
      incr added
    }
    incr moved
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set inst [port_last_buffer $bterm]
    if {$inst eq "NULL"} {
      insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [[$bterm getNet] getName] -buffer_name port_out_buffer
      set inst [port_last_buffer $bterm]
      if {$inst eq "NULL"} { utl::error FLW 952 "port_buffers: no buffer before $name after insertion" }
      incr added_out
    }
    incr moved_out
  } else {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $row_h)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "port_buffers: $moved input buffers at their pins, $added of them new"
puts "port_buffers: $moved_out output buffers at their pins, $added_out of them new"

# Repair on the moved buffers without moving cells again
global_route -start_incremental
repair_timing_helper -skip_cell_moves
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Report the farthest first gate from an input pin
set farthest 0
set farthest_name ""
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  set pin [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {double(abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])) / $dbu}]
    if {$distance > $farthest && ![string match clk* [$bterm getName]] && [$bterm getName] ni {scan_en test_mode}} {
      set farthest $distance
      set farthest_name [$bterm getName]
    }
  }
}
puts [format "port_buffers: farthest first gate %.1f um from its pin, at %s" $farthest $farthest_name]
set farthest 0
set farthest_name ""
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  set pin [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {double(abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])) / $dbu}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name [$bterm getName]
    }
  }
}
puts [format "port_buffers: farthest output driver %.1f um from its pin, at %s" $farthest $farthest_name]
