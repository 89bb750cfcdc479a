# Before the clock tree

# Estimate clock wires on M5
# The platform's clock estimate is about 2.7 times M5's resistance, which makes the tree builder add levels.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the clock
# The tree builder would put the memories on a tree of their own, balanced apart from the registers. Their
# pins are hung on the register tree once it is built (post_cts.tcl).
set ::macro_clock_pins {}
if {[info exists ::env(CTS_MACRO_CLOCK_PINS)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $::env(CTS_MACRO_CLOCK_PINS)} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off the clock"
}
