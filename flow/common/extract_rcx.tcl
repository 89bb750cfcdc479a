# Extract a routed DEF with OpenRCX and the kit's via resistances, for timing that follows sign-off's wires

# The router's own extraction reads less resistance and capacitance on the top's long clock wires: on the
# release run's routed top, one clk_ring scan link read +10.3 ps of hold at the fast corner on the router's
# parasitics, +1.9 ps on OpenRCX's without via resistance, and -2.1 ps on OpenRCX's with the platform's via
# resistances, which sign-off read as -1.9 ps. This session writes the last kind, and the hold ECO and the
# flow gate time on it. The kit has one set of extraction rules, so one file serves every corner.
#
# Environment: RCX_LEFS (technology first), RCX_LIBERTY (one Liberty file, for the command units), RCX_DEF,
# RCX_SET_RC (the platform's layer and via values), RCX_RULES and RCX_SPEF (written).
foreach name {RCX_LEFS RCX_LIBERTY RCX_DEF RCX_SET_RC RCX_RULES RCX_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "extract_rcx: FAIL, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(RCX_LEFS) $::env(RCX_LIBERTY) $::env(RCX_DEF) $::env(RCX_SET_RC) $::env(RCX_RULES)] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "extract_rcx: FAIL, $file is missing or empty"
    exit 1
  }
}

foreach lef $::env(RCX_LEFS) { read_lef $lef }
read_liberty $::env(RCX_LIBERTY)
read_def $::env(RCX_DEF)

# The platform's values set each cut layer's resistance in the database, which the extraction reads
source $::env(RCX_SET_RC)
set tech [ord::get_db_tech]
set cuts {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} { lappend cuts "[$layer getName] [format %.1f [$layer getResistance]]" }
}
if {[llength $cuts] == 0} {
  puts "extract_rcx: FAIL, no cut layer has a resistance after $::env(RCX_SET_RC)"
  exit 1
}
puts "extract_rcx: via resistances (ohm) [join $cuts {, }]"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
if {![file exists $::env(RCX_SPEF)] || [file size $::env(RCX_SPEF)] == 0} {
  puts "extract_rcx: FAIL, no parasitics were written"
  exit 1
}
puts "extract_rcx: wrote $::env(RCX_SPEF), [llength [[ord::get_db_block] getNets]] nets"
