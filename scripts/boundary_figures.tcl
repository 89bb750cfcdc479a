# Boundary figures of the partition copies

# Path search settings, the same in every session that sources this file
# A search keeps up to 20 paths at each endpoint, because the timer ranks the paths it enumerates by their
# slack before clock reconvergence credit. A path with less credit can then come after a better one, as the
# view's second clk_core arc of tok_req does, so a search that keeps one path can miss the worst.
set boundary_group_paths 1000
set boundary_endpoint_paths 20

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

# Find the pins where a boundary pin is measured
# An input is measured where the partition takes it: on the copy's own pin when the copy is a view, and on the
# loads just inside it when the copy is flat. An output is measured on the top's loads of its net, which are the
# same cells in both sessions.
proc boundary_places {instance pin} {
  set name [get_full_name $pin]
  if {[get_property $pin direction] eq "input"} {
    if {![$pin is_hierarchical]} { return [list $pin] }
    set inside [get_nets -quiet $name]
    if {![llength $inside]} { error "boundary_figures: no net $name inside $instance" }
    set places {}
    foreach place [get_pins -quiet -of_objects $inside -filter "direction == input"] {
      if {![$place is_hierarchical]} { lappend places $place }
    }
    return $places
  }
  set places {}
  foreach place [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
    if {[$place is_hierarchical] || [string match $instance/* [get_full_name $place]]} continue
    lappend places $place
  }
  return $places
}

# Search the worst setup and hold path through the places, for each edge there
# One search covers both checks and both edges. It ends at the endpoints in the places' fanout, which gave the
# same paths as a search to every endpoint in a tenth of the time or less. A pin with no such endpoint is
# searched to every endpoint. A check is marked saturated where an endpoint or the group kept as many paths as
# allowed, since a worse path may then lie beyond those enumerated.
proc boundary_paths {places} {
  set ends [get_fanout -from $places -endpoints_only -flat]
  set to [expr {[llength $ends] ? [list -to $ends] : {}}]
  set paths [find_timing_paths -path_delay min_max -through $places {*}$to \
               -group_path_count $::boundary_group_paths -endpoint_path_count $::boundary_endpoint_paths]
  set names [lmap place $places { get_full_name $place }]
  set worst [dict create]
  set counts [dict create setup 0 hold 0]
  set at_endpoint [dict create]
  set saturated [dict create setup no hold no]
  foreach path $paths {
    set check [expr {[$path min_max] eq "max" ? "setup" : "hold"}]
    set edge none
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] in $names} {
        set edge [expr {[$point edge] eq "^" ? "rise" : "fall"}]
        break
      }
    }
    if {$edge eq "none"} { error "boundary_figures: a path found through [lindex $names 0] does not pass it" }
    set endpoint [get_full_name [get_property $path endpoint]]
    dict incr counts $check
    dict incr at_endpoint [list $check $endpoint]
    if {[dict get $at_endpoint [list $check $endpoint]] >= $::boundary_endpoint_paths} { dict set saturated $check yes }
    set slack [get_property $path slack]
    if {[dict exists $worst [list $check $edge]] && $slack >= [lindex [dict get $worst [list $check $edge]] 0]} continue
    dict set worst [list $check $edge] [list [format %.2f $slack] [get_full_name [get_property $path startpoint]] \
      $endpoint {*}[lmap time [list [$path data_arrival_time] [$path data_required_time] [$path target_clk_delay]] {
        format %.2f [sta::time_sta_ui $time] }]]
  }
  dict for {check count} $counts {
    if {$count >= $::boundary_group_paths} { dict set saturated $check yes }
  }
  return [list $worst $counts $saturated]
}

# Write four rows for each data pin of each copy, the clock ports aside: setup and hold, each at the pin's rise
# and fall. The compared figure is the worst path slack through the pin. The pin slack at the places and, for an
# output, its arrival at the top's loads are written beside it for reading.
proc write_boundary_figures {instances clocks file} {
  if {![sta::crpr_enabled]} { error "boundary_figures: clock reconvergence pessimism removal is off" }
  puts "boundary_figures: paths with clock reconvergence credit ([sta::crpr_mode]), $::boundary_group_paths in a\
        group and $::boundary_endpoint_paths at an endpoint"
  set handle [open $file w]
  puts $handle [join {instance pin direction check edge path_slack paths saturated startpoint endpoint arrival
                      required capture_clock pin_slack pin_arrival} \t]
  set rows 0
  set started [clock seconds]
  foreach instance $instances {
    set begun [clock seconds]
    set pins 0
    foreach pin [get_pins $instance/*] {
      set name [get_full_name $pin]
      set port [string range $name [string length $instance/] end]
      set direction [get_property $pin direction]
      if {$port in $clocks || $direction ni {input output}} continue
      if {$direction eq "output" && ![llength [get_nets -quiet -of_objects $pin]]} continue
      set places [boundary_places $instance $pin]
      if {![llength $places]} {
        puts "boundary_figures: note: $name reaches no cell"
        continue
      }
      lassign [boundary_paths $places] worst counts saturated
      foreach {check delay} {setup max hold min} {
        foreach edge {rise fall} {
          set path {none none none none none none}
          if {[dict exists $worst [list $check $edge]]} { set path [dict get $worst [list $check $edge]] }
          set pin_slack [boundary_worst [lmap place $places { boundary_ps $place slack_${delay}_$edge }] min]
          set pin_arrival none
          if {$direction eq "output"} {
            set pin_arrival [boundary_worst [lmap place $places { boundary_ps $place arrival_${delay}_$edge }] $delay]
          }
          puts $handle [join [list $instance $port $direction $check $edge [lindex $path 0] [dict get $counts $check] \
            [dict get $saturated $check] {*}[lrange $path 1 end] $pin_slack $pin_arrival] \t]
          incr rows
        }
      }
      incr pins
    }
    puts "boundary_figures: $instance: $pins pins searched in [expr {[clock seconds] - $begun}] s"
  }
  close $handle
  puts "boundary_figures: $rows figures of [llength $instances] copies in $file, searched in\
        [expr {[clock seconds] - $started}] s"
  if {!$rows} { error "boundary_figures: no pin measured" }
}
