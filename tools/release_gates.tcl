# Release proof gates

# The release proof passes its settings in the environment:
#   RELEASE_TOP, RELEASE_FILES, RELEASE_LIBS, RELEASE_THREADS, RELEASE_GATES.
foreach name {RELEASE_TOP RELEASE_FILES RELEASE_LIBS RELEASE_THREADS RELEASE_GATES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "release_gates.tcl: $name is not set"
    exit 1
  }
}

set_thread_count $::env(RELEASE_THREADS)

# Read the cells that the clamps instantiate
foreach lib $::env(RELEASE_LIBS) {
  read_liberty $lib
}

# Read the RTL with the partition as a box
read_rtl -top $::env(RELEASE_TOP) -ignore_assertions -blackbox rtm_part {*}$::env(RELEASE_FILES)

# Write the generic gates before their optimization
# The register policy stays free, so that registers that hold a constant or that nothing reads are swept
# out of both releases alike. That takes out the flush registers that the tied inputs leave at 0.
synthesize -dump blast=$::env(RELEASE_GATES) -stop_after blast
