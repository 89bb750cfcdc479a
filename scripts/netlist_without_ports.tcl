#!/usr/bin/env tclsh
# Netlist copy without some output ports
#
# Usage: netlist_without_ports.tcl NETLIST COPY PORT...
# Each named output leaves the top module's port list and stays as an internal wire, so that what drives it
# is kept but no longer compared.

lassign $argv source target
set ports [lrange $argv 2 end]
set handle [open $source]
set text [read $handle]
close $handle

set header_end [string first ");" $text]
if {$header_end < 0} {
  puts stderr "netlist_without_ports: no module header in $source"
  exit 1
}
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $ports {
  set pattern "\\m[string map {\[ \\\[ \] \\\]} $port]\\s*,\\s*"
  set count [regsub $pattern $header "" header]
  if {$count == 0} {
    set count [regsub ",\\s*\\m$port\\M" $header "" header]
  }
  set declared [regsub "\\moutput(\\s+\\\[\[0-9:\]+\\\])?\\s+$port\\s*;" $body "wire\\1 $port;" body]
  if {$count != 1 || $declared != 1} {
    puts stderr "netlist_without_ports: $port found $count times in the header and declared $declared times"
    exit 1
  }
  puts "netlist_without_ports: $port is now internal"
}

set handle [open $target w]
puts -nonewline $handle "$header$body"
close $handle
