# Boundary figures of the partition copies

# A figure in ps from a pin property, or "none" where no path is timed
proc boundary_ps {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} { return none }
  return [format %.2f [expr {[sta::time_ui_sta $value] * 1e12}]]
}

proc boundary_worst {values side} {
  set numbers [lsearch -all -inline -not $values none]
  if {![llength $numbers]} { return none }
  return [format %.2f [tcl::mathfunc::$side {*}$numbers]]
}

# Write one row for each data pin of each copy, the clock ports aside
# An input is measured where the partition takes it: on the copy's own pin when the copy is a view, and on the
# loads just inside it when the copy is flat. An output is measured on the top's loads of its net, which are the
# same cells in both sessions, so that its arrival there is the clock-to-output that the top sees.
proc write_boundary_figures {instances clocks file} {
  set handle [open $file w]
  puts $handle [join {instance pin direction setup_slack hold_slack arrival_max arrival_min} \t]
  set rows 0
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      set name [get_full_name $pin]
      set port [string range $name [string length $instance/] end]
      set direction [get_property $pin direction]
      if {$port in $clocks} continue
      if {$direction eq "input"} {
        if {[$pin is_hierarchical]} {
          set inside [get_nets -quiet $name]
          if {![llength $inside]} { error "boundary_figures: no net $name inside $instance" }
          set places [get_pins -quiet -of_objects $inside -filter "direction == input"]
          set places [lsearch -all -inline -not -glob [lmap place $places { expr {[$place is_hierarchical] ? "" : $place} }] ""]
        } else {
          set places [list $pin]
        }
        set arrivals {none none}
      } elseif {$direction eq "output"} {
        set outside [get_nets -quiet -of_objects $pin]
        if {![llength $outside]} continue
        set places {}
        foreach place [get_pins -quiet -of_objects $outside -filter "direction == input"] {
          if {[$place is_hierarchical] || [string match $instance/* [get_full_name $place]]} continue
          lappend places $place
        }
        set latest [lmap place $places { boundary_worst [list [boundary_ps $place arrival_max_rise] [boundary_ps $place arrival_max_fall]] max }]
        set earliest [lmap place $places { boundary_worst [list [boundary_ps $place arrival_min_rise] [boundary_ps $place arrival_min_fall]] min }]
        set arrivals [list [boundary_worst $latest max] [boundary_worst $earliest min]]
      } else {
        continue
      }
      if {![llength $places]} {
        puts "boundary_figures: note: $name reaches no cell"
        continue
      }
      set setup [boundary_worst [lmap place $places { boundary_ps $place slack_max }] min]
      set hold [boundary_worst [lmap place $places { boundary_ps $place slack_min }] min]
      puts $handle [join [list $instance $port $direction $setup $hold {*}$arrivals] \t]
      incr rows
    }
  }
  close $handle
  puts "boundary_figures: $rows pins of [llength $instances] copies in $file"
  if {!$rows} { error "boundary_figures: no pin measured" }
}
