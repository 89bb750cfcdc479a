# Constraints of one mode, written by the timer

# Inputs come from the environment, the block Liberty and parasitics as corner-file pairs.
foreach name {HANDOFF_TOP HANDOFF_MODE HANDOFF_CONSTRAINTS HANDOFF_NETLIST HANDOFF_CELL_LIBERTY HANDOFF_BLOCK_LIBERTY
              HANDOFF_SPEF HANDOFF_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_sdc: FAIL $name is not set"
    exit 1
  }
}
set top $::env(HANDOFF_TOP)
set mode $::env(HANDOFF_MODE)
source [file join [file dirname [info script]] liberty.tcl]

# Load every corner, so that a budget's reference register is the one nearest the mean arrival at all three
set corners [dict keys $::env(HANDOFF_SPEF)]
define_corners {*}$corners
foreach corner $corners {
  foreach library [corner_libraries $::env(HANDOFF_CELL_LIBERTY) $corner] {
    read_liberty -corner $corner $library
  }
}
foreach {corner library} $::env(HANDOFF_BLOCK_LIBERTY) {
  read_liberty -corner $corner $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $top
dict for {corner spef} $::env(HANDOFF_SPEF) {
  read_spef -corner $corner $spef
}
report_parasitic_annotation

# Read the mode's constraints on the built clock tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)

# Write them back with every figure and reference register resolved
write_sdc -no_timestamp $::env(HANDOFF_SDC)
set handle [open $::env(HANDOFF_SDC)]
set text [read $handle]
close $handle
set delays [regexp -all -line {^set_(input|output)_delay } $text]
set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $text]
puts "write_sdc: $top $mode, [regexp -all -line {^create_clock } $text] clocks, $delays port delays, $referenced of them\
  against a reference register"

# A budget that counts from the mean arrival must name its register, else the tree was not seen
if {[llength [info procs at_mean_arrival]] && $referenced == 0} {
  puts "write_sdc: FAIL $top $mode: the constraints count from the mean clock arrival, but no delay names a register"
  exit 1
}
exit 0
