# Synthesis by level

# The Makefile passes the level's settings in the environment:
#   SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_LIBS (macros' Liberty last), SYNTH_DONT_USE,
#   SYNTH_PARAMETERS (name=value words, trials only), SYNTH_THREADS, SYNTH_NETLIST, SYNTH_REPORTS.
foreach name {SYNTH_TOP SYNTH_FILES SYNTH_SDC SYNTH_LIBS SYNTH_THREADS SYNTH_NETLIST SYNTH_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "synth.tcl: $name is not set"
    exit 1
  }
}
set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# Pin the thread count so that runs repeat
set_thread_count $::env(SYNTH_THREADS)

# Read the slow-corner libraries
# The first file sets the units, so the cells' Liberty comes ahead of the macros'.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
  set_dont_use $::env(SYNTH_DONT_USE)
}

# Keep registers as written
# Registers that are constant or equal from reset stay, so that the layout and the RTL pair up register by
# register, and a register holds its value rather than the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach word $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $word
  }
}
read_rtl -top $top -ignore_assertions {*}$parameters {*}$::env(SYNTH_FILES)

# Read the constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build the netlist
synthesize

# Write the netlist and reports
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist -flat $::env(SYNTH_NETLIST)
puts "synth.tcl: wrote $::env(SYNTH_NETLIST)"
