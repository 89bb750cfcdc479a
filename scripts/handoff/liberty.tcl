# Cell Liberty of one corner

# The platform's cells for a corner (SS, TT or FF), LVT first for the units. The kit has two releases of
# some groups, so each group's release is named as the platform names it.
proc corner_libraries {folder corner} {
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set found [glob -nocomplain [file join $folder asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]]
      if {[llength $found] != 1} { error "[llength $found] Liberty files for $group $vt at $corner in $folder" }
      lappend libraries [lindex $found 0]
    }
  }
  return $libraries
}
