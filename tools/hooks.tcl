# Router's own commands behind the layout scripts

# Keep each group of nets on a layer range and within a length of the longest of them
proc match_net_lengths {layers tolerance nets} {
  set_net_routing -layers $layers -match_length $tolerance $nets
}

# Extract the routed design, repair setup and hold, and route the changes again
proc repair_extracted_routes {rc_rules setup_margin hold_margin} {
  repair_routed_timing \
    -extract_args [list -ext_model_file $rc_rules] \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
}

# Count the wiring faults (opens, dangling wires) that the router's own check finds
proc wiring_fault_count {} {
  check_wiring
}

# List the nets that the router's own crossing report finds between supplies, as {net from to}
# The report names the top's supply as "top (NET)", and its closing count must match the lines read.
proc supply_crossings {report} {
  report_domain_crossings > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set crossings {}
  set total ""
  foreach line $lines {
    if {[regexp {^(\S+): (.+?) (?:[-0-9.]+|\?) V -> (.+?) (?:[-0-9.]+|\?) V, } $line -> net from to]} {
      regexp {\((\S+)\)$} $from -> from
      regexp {\((\S+)\)$} $to -> to
      lappend crossings [list $net $from $to]
    } else {
      regexp {^(\d+) crossings between supplies} $line -> total
    }
  }
  if {$total eq "" || $total != [llength $crossings]} {
    error "the crossing report gave [llength $crossings] lines against a count of '$total'"
  }
  return $crossings
}

# Leave out the router's buffering against crosstalk on nets into and over the partitions
# No limit asks for it, and at the top it added about 6,000 buffers in the repair after global routing.
proc skip_noise_repair {} {
  set_signoff_parts -noise_cures 0
}

# Repair slew and load alone on the extracted routes, and route the changes again
proc repair_extracted_limits {rc_rules margin} {
  repair_routed_timing \
    -extract_args [list -ext_model_file $rc_rules] \
    -skip_hold \
    -rounds 1 \
    -design_args [list -slew_margin $margin -cap_margin $margin]
}
