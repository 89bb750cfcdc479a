# Supply intent check

# The flow's make sets the Liberty, and mk/upf.mk names the inputs in UPF_CHECK_* variables.
set ::checks {read domains supplies strategies crossings}
set ::results [dict create]

proc record {name ok figure} {
  if {![dict exists $::results $name]} { dict set ::results $name [list $ok $figure] }
}

proc cannot_run {names reason} {
  foreach name $names { record $name 0 "cannot run: $reason" }
}

# Run one check, which fails if it cannot run
proc check {name body} {
  if {[catch {uplevel 1 $body} message] == 1} {
    cannot_run $name [lindex [split $message "\n"] 0]
  }
}

proc readable {file} {
  if {![file readable $file] || [file size $file] == 0} { error "$file is missing or empty" }
  return $file
}

proc count {number word {words ""}} {
  if {$words eq ""} { set words ${word}s }
  expr {$number == 1 ? "1 $word" : "$number $words"}
}

# List at most three examples
proc some {items {separator ", "}} {
  set text [join [lrange $items 0 2] $separator]
  if {[llength $items] > 3} { append text " and more" }
  return " ($text)"
}

# Write every fault of a check beside the log
proc write_faults {name faults} {
  set handle [open [file join $::out $name.rpt] w]
  foreach fault $faults { puts $handle $fault }
  close $handle
}

# Give a database name without the netlist's escapes
proc plain {name} { string map {\\ ""} $name }

foreach name {UPF_CHECK_LEVEL UPF_CHECK_UPF UPF_CHECK_ODB UPF_CHECK_PENDING UPF_CHECK_OUT PROJECT_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "upf_check: FAIL $name is not set"
    exit 1
  }
}
source $::env(PROJECT_ROOT)/tools/hooks.tcl
set level $::env(UPF_CHECK_LEVEL)
set ::out [file normalize $::env(UPF_CHECK_OUT)]
file mkdir $out
puts "upf_check: $level from $::env(UPF_CHECK_UPF) and $::env(UPF_CHECK_ODB)"

# Load the final database with the flow's Liberty
set loaded [expr {![catch {
  source $::env(SCRIPTS_DIR)/util.tcl
  if {[info exists ::env(PLATFORM_TCL)]} { source $::env(PLATFORM_TCL) }
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db [readable $::env(UPF_CHECK_ODB)]
} message]}]
if {!$loaded} { cannot_run $::checks "no database: $message" }
set block [ord::get_db_block]

# Read the power intent in the router
# Every warning or error that the read gives fails the check, since the router goes on past most of them.
set intent 0
check read {
  if {!$loaded} return
  utl::teeStringBegin
  set failed [catch {read_upf -file [readable $::env(UPF_CHECK_UPF)]} message]
  set messages [utl::teeStringEnd]
  if {$failed} { error "the router did not read it: $message" }
  set complaints [lmap line [split $messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} { string trim $line } else continue
  }]
  write_upf [file join $out read.upf]
  set intent 1
  set figure "[count [llength [$block getPowerDomains]] domain], [count [llength [$block getIsolations]] {isolation strategy} {isolation strategies}]"
  append figure ", [count [llength $complaints] {warning or error} {warnings or errors}]"
  if {[llength $complaints]} { append figure [some $complaints "; "] }
  record read [expr {![llength $complaints]}] $figure
}
if {!$intent} { cannot_run {domains supplies strategies crossings} "the power intent was not read" }

# Take the facts from the router's own rendering of what it read
# Each command of the written file is run in a safe interpreter that records its options. A command that is
# not known here stops the check, so that no construct passes unread.
set flags {-include_scope -reuse -update -no_shift -force_shift -no_isolation -force_isolation}
proc take {command args} {
  set name ""
  set options [dict create]
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in $::flags} {
      dict set options $word 1
    } elseif {[string match -* $word]} {
      dict lappend options $word [lindex $args [incr index]]
    } elseif {$name eq ""} {
      set name $word
    } else {
      error "$command has a second name '$word'"
    }
  }
  dict lappend ::upf $command [list $name $options]
}
proc option {options key} {
  if {![dict exists $options $key]} { return "" }
  lindex [dict get $options $key] 0
}
if {$intent && [catch {
  set ::upf [dict create]
  set reader [interp create -safe]
  foreach command {create_power_domain create_supply_port create_supply_net connect_supply_net
                   set_domain_supply_net set_isolation map_isolation_cell set_level_shifter add_port_state
                   create_pst add_pst_state} {
    interp alias $reader $command {} take $command
  }
  set handle [open [file join $out read.upf]]
  $reader eval [read $handle]
  close $handle
  interp delete $reader
} message]} {
  cannot_run {domains supplies strategies crossings} "the written intent was not read: $message"
  set intent 0
}
proc entries {command} {
  if {[dict exists $::upf $command]} { return [dict get $::upf $command] }
  return {}
}

# Gather the intent's domains, supplies and states
if {$intent} {
  set domains [dict create]
  foreach entry [entries create_power_domain] {
    lassign $entry name options
    dict set domains $name elements [join [dict get [dict merge {-elements {}} $options] -elements]]
    dict set domains $name power ""
    dict set domains $name ground ""
  }
  foreach entry [entries set_domain_supply_net] {
    lassign $entry name options
    dict set domains $name power [option $options -primary_power_net]
    dict set domains $name ground [option $options -primary_ground_net]
  }
  set port_nets [dict create]
  foreach entry [entries connect_supply_net] {
    lassign $entry name options
    foreach port [join [dict get [dict merge {-ports {}} $options] -ports]] { dict set port_nets $port $name }
  }
  set states [dict create]
  foreach entry [entries add_port_state] {
    lassign $entry name options
    dict set states $name [dict get [dict merge {-state {}} $options] -state]
  }
  set switched {}
  dict for {port port_states} $states {
    foreach state $port_states {
      if {[lindex $state 1] eq "off" && [dict exists $port_nets $port]} { lappend switched [dict get $port_nets $port] }
    }
  }
  set top_domain ""
  dict for {name domain} $domains {
    if {[dict get $domain elements] eq "."} { set top_domain $name }
  }
}

# Domains and the cells' supplies
# Each instance belongs to the domain that names it, or else to the top's, and its supply pins must be on
# that domain's primary power and ground.
check domains {
  if {!$intent} return
  set faults {}
  set owner [dict create]
  dict for {name domain} $domains {
    if {[dict get $domain power] eq "" || [dict get $domain ground] eq ""} { lappend faults "$name has no primary supply" }
    foreach element [dict get $domain elements] {
      if {$element eq "."} continue
      set inst [$block findInst $element]
      if {$inst eq "NULL"} { lappend faults "$name names $element, which is not in the database"; continue }
      dict set owner $element $name
    }
  }
  if {$top_domain eq ""} { lappend faults "no domain holds the top's scope" }
  set tally [dict create]
  set wrong {}
  foreach inst [$block getInsts] {
    set name [expr {[dict exists $owner [$inst getName]] ? [dict get $owner [$inst getName]] : $top_domain}]
    if {$name eq ""} continue
    set nets [dict create POWER {} GROUND {}]
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [expr {[$iterm getNet] eq "NULL" ? "none" : [[$iterm getNet] getName]}]
      if {$net ni [dict get $nets $kind]} { dict lappend nets $kind $net }
    }
    if {![llength [dict get $nets POWER]] && ![llength [dict get $nets GROUND]]} continue
    if {[dict get $nets POWER] ne [list [dict get $domains $name power]]
        || [dict get $nets GROUND] ne [list [dict get $domains $name ground]]} {
      lappend wrong "[plain [$inst getName]] of $name on [join [concat [dict get $nets POWER] [dict get $nets GROUND]] /]"
    } else {
      dict incr tally $name
    }
  }
  set faults [concat $faults $wrong]
  set figure [join [lmap {name number} $tally { string cat "$number in $name on " [dict get $domains $name power] / [dict get $domains $name ground] }] ", "]
  append figure ", [count [llength $faults] fault]"
  if {[llength $faults]} { append figure [some $faults] }
  write_faults domains $faults
  record domains [expr {![llength $faults]}] $figure
}

# Supply ports and nets
# The intent's supply ports must be the design's supply pins, each joined to the net of the same name, and its
# supply nets the design's special supply nets.
check supplies {
  if {!$intent} return
  set faults {}
  set design_ports [dict create]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { dict set design_ports [$bterm getName] [[$bterm getNet] getName] }
  }
  set design_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [$net isSpecial]} { dict set design_nets [$net getName] [$net getSigType] }
  }
  set ports [lmap entry [entries create_supply_port] { lindex $entry 0 }]
  set nets [lmap entry [entries create_supply_net] { lindex $entry 0 }]
  foreach port $ports {
    if {![dict exists $design_ports $port]} { lappend faults "port $port is no supply pin of the design"; continue }
    if {![dict exists $port_nets $port]} { lappend faults "port $port joins no supply net"; continue }
    if {[dict get $port_nets $port] ne [dict get $design_ports $port]} {
      lappend faults "port $port joins [dict get $port_nets $port] in the intent and [dict get $design_ports $port] in the design"
    }
    if {![dict exists $states $port]} { lappend faults "port $port has no state" }
  }
  dict for {port net} $design_ports {
    if {$port ni $ports} { lappend faults "supply pin $port is not in the intent" }
  }
  foreach net $nets {
    if {![dict exists $design_nets $net]} { lappend faults "net $net is no supply net of the design" }
  }
  dict for {net kind} $design_nets {
    if {$net ni $nets} { lappend faults "supply net $net is not in the intent" }
  }
  dict for {name domain} $domains {
    foreach {role kind} {power POWER ground GROUND} {
      set net [dict get $domain $role]
      if {$net eq ""} continue
      if {![dict exists $design_nets $net] || [dict get $design_nets $net] ne $kind} {
        lappend faults "$name takes $net as its $role, which is no $role net of the design"
      }
    }
  }
  if {![llength $ports] || ![llength $nets]} { error "the intent has no supply ports or nets" }
  set figure "[count [llength $ports] port] and [count [llength $nets] net] against the design's [dict size $design_ports] and [dict size $design_nets]"
  append figure ", switched: [expr {[llength $switched] ? [join $switched {, }] : {none}}], [count [llength $faults] fault]"
  if {[llength $faults]} { append figure [some $faults] }
  write_faults supplies $faults
  record supplies [expr {![llength $faults]}] $figure
}

# Follow each output of the switched domains' elements to its clamps
# Buffers are passed through. A load that is no buffer ends the path, as a clamp if the strategy maps its cell.
set ::buffer_masters [dict create]
proc is_buffer {master} {
  if {![dict exists $::buffer_masters $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set ::buffer_masters $master [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  dict get $::buffer_masters $master
}
proc loads_of {net buffers} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set ends [concat $ends [loads_of [$output getNet] [concat $buffers [list $inst]]]]
        }
      }
    } else {
      lappend ends [list $iterm $buffers]
    }
  }
  foreach bterm [$net getBTerms] { lappend ends [list $bterm $buffers] }
  return $ends
}

# Name the registers, ports and blocks that drive a pin through logic
set ::sources [dict create]
proc sources_of {net {depth 0}} {
  if {[dict exists $::sources $net]} { return [dict get $::sources $net] }
  if {$depth > 40} { error "the logic before [$net getName] is deeper than 40 cells" }
  set found {}
  foreach bterm [$net getBTerms] { lappend found "port [$bterm getName]" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend found [plain [$inst getName]]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend found {*}[sources_of [$input getNet] [expr {$depth + 1}]] }
    }
  }
  set found [lsort -unique $found]
  dict set ::sources $net $found
  return $found
}

if {$intent} {
  set strategies [dict create]
  foreach entry [entries set_isolation] {
    lassign $entry name options
    dict set strategies $name [dict create \
      domain [option $options -domain] elements [join [dict get [dict merge {-elements {}} $options] -elements]] \
      applies_to [option $options -applies_to] clamp [option $options -clamp_value] \
      signal [option $options -isolation_signal] sense [option $options -isolation_sense] \
      location [option $options -location] power [option $options -isolation_power_net] \
      ground [option $options -isolation_ground_net] cells {}]
  }
  foreach entry [entries map_isolation_cell] {
    lassign $entry name options
    if {[dict exists $strategies $name]} {
      dict set strategies $name cells [concat [dict get $strategies $name cells] [join [dict get $options -lib_cells]]]
    }
  }

  # Trace every output of every element of a switched domain
  set paths {}
  set traced 0
  dict for {name domain} $domains {
    if {[dict get $domain power] ni $switched} continue
    foreach element [dict get $domain elements] {
      set inst [$block findInst $element]
      if {$inst eq "NULL"} continue
      set strategy ""
      dict for {candidate settings} $strategies {
        if {[dict get $settings domain] eq $name && $element in [dict get $settings elements]
            && [dict get $settings applies_to] in {outputs both}} { set strategy $candidate }
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        incr traced
        foreach end [loads_of [$iterm getNet] {}] {
          lassign $end load buffers
          lappend paths [list $element [[$iterm getMTerm] getName] $strategy $load $buffers]
        }
      }
    }
  }
}

# Isolation strategies against the netlist's clamps
# Every element of a switched domain needs a strategy for its outputs, placed in the parent, powered from a
# supply that is never off, with cells in the libraries and a signal. Every clamp cell of the netlist (the
# clamp module's g_bit cells) must be reached from an element that a strategy names, be of a cell that the
# strategy maps, sit on the strategy's supply, and take its enable from a register of the strategy's signal.
check strategies {
  if {!$intent} return
  set faults {}
  dict for {name domain} $domains {
    if {[dict get $domain power] ni $switched} continue
    foreach element [dict get $domain elements] {
      set covered [dict filter $strategies script {strategy settings} {
        expr {[dict get $settings domain] eq $name && $element in [dict get $settings elements]}
      }]
      if {![dict size $covered]} { lappend faults "$element of $name has no isolation strategy" }
    }
  }
  dict for {name settings} $strategies {
    dict with settings {
      if {$applies_to ni {outputs both}} { lappend faults "$name applies to $applies_to" }
      if {$clamp ni {0 1}} { lappend faults "$name clamps to '$clamp'" }
      if {$location ne "parent"} { lappend faults "$name is placed in '$location', but its elements are hardened" }
      if {$power eq "" || $power in $switched} { lappend faults "$name is powered from '$power', which is not always on" }
      if {$signal eq ""} { lappend faults "$name has no isolation signal" }
      if {![llength $cells]} { lappend faults "$name maps no cell" }
      foreach cell $cells {
        if {[[ord::get_db] findMaster $cell] eq "NULL"} { lappend faults "$name maps $cell, which no library has" }
      }
    }
  }

  # Check each clamp that a path reaches
  set clamps [dict create]
  foreach path $paths {
    lassign $path element pin strategy load buffers
    if {[string match *dbBTerm* $load]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    set named [regexp {clamp\.g_bit\[\d+\]\.u_and$} [plain [$inst getName]]]
    if {$strategy eq ""} {
      if {$named} { lappend faults "[plain [$inst getName]] clamps $element/$pin, which no strategy names" }
      continue
    }
    if {$master ni [dict get $strategies $strategy cells]} {
      if {$named} { lappend faults "[plain [$inst getName]] is $master, which $strategy does not map" }
      continue
    }
    dict set clamps [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind in {POWER GROUND}} {
        set want [dict get $strategies $strategy [expr {$kind eq "POWER" ? "power" : "ground"}]]
        if {$want ne "" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $want)} {
          lappend faults "[plain [$inst getName]] has [[$iterm getMTerm] getName] off $want"
        }
        continue
      }
      if {$iterm eq $load || ![$iterm isInputSignal]} continue
      if {[$iterm getNet] eq "NULL"} { lappend faults "[plain [$inst getName]] has no enable"; continue }
      set signal [string map {/ .} [dict get $strategies $strategy signal]]
      set registers [lmap source [sources_of [$iterm getNet]] { if {[string match "port *" $source]} continue; set source }]
      set own [lmap register $registers { if {[string first $signal $register] == 0} { set register } else continue }]
      if {![llength $own] || [llength $own] != [llength $registers]} {
        lappend faults "[plain [$inst getName]] is enabled from [join $registers {, }], not [dict get $strategies $strategy signal]"
      }
    }
  }

  # Find the clamp cells that no strategy's path reaches
  set stray {}
  foreach inst [$block getInsts] {
    if {[regexp {clamp\.g_bit\[\d+\]\.u_and$} [plain [$inst getName]]] && ![dict exists $clamps [$inst getName]]} {
      lappend stray [plain [$inst getName]]
    }
  }
  foreach clamp $stray { lappend faults "$clamp is a clamp cell that no strategy lists" }
  set figure "[count [dict size $strategies] strategy strategies] over [count $traced output] of switched elements, [count [dict size $clamps] clamp] mapped"
  append figure ", [count [llength $faults] fault]"
  if {[llength $faults]} { append figure [some $faults "; "] }
  write_faults strategies $faults
  record strategies [expr {![llength $faults]}] $figure
}

# Crossings from the switched domains
# Each output must meet its clamps first. An always-on buffer before the clamp has its input floating while the
# rail is off, and a gate in the clamp's place is no cell of the strategy. The router's own crossing report
# must count as many nets leaving the switched supplies as there are outputs traced.
check crossings {
  if {!$intent} return
  set buffered [dict create]
  set buffers [dict create]
  set others {}
  foreach path $paths {
    lassign $path element pin strategy load buffers_on_path
    if {[llength $buffers_on_path]} {
      dict set buffered $element/$pin 1
      foreach buffer $buffers_on_path { dict set buffers [$buffer getName] 1 }
    }
    if {[string match *dbBTerm* $load]} {
      lappend others "$element/$pin reaches port [$load getName]"
      continue
    }
    set master [[$load getInst] getMaster]
    set cells [expr {$strategy eq "" ? {} : [dict get $strategies $strategy cells]}]
    set named [regexp {clamp\.g_bit\[\d+\]\.u_and$} [plain [[$load getInst] getName]]]
    if {[$master getName] ni $cells && !$named} {
      lappend others "$element/$pin reaches [$master getName] [plain [[$load getInst] getName]]"
    }
  }
  write_faults crossings [concat [lmap output [dict keys $buffered] { string cat $output " behind always-on buffers" }] $others]
  set leaving 0
  foreach crossing [supply_crossings [file join $out router_crossings.rpt]] {
    if {[lindex $crossing 1] in $switched} { incr leaving }
  }
  set figure "[count [dict size $buffered] output] behind [count [dict size $buffers] {always-on buffer}]"
  if {[dict size $buffered]} { append figure [some [dict keys $buffered]] }
  append figure ", [count [llength $others] output] reaching other logic"
  if {[llength $others]} { append figure [some $others] }
  append figure ", router counts $leaving nets leaving [join $switched {, }] for $traced outputs"
  record crossings [expr {![dict size $buffered] && ![llength $others] && $leaving == $traced}] $figure
}

# Read the pending rows
# A failure passes only while signoff/pending lists it as upf_check/LEVEL/CHECK, where * may stand for any
# part. A row without * whose check passes must be taken off.
# An empty or absent list has no rows; one that exists and cannot be read fails.
set pending {}
set pending_file [file normalize $::env(UPF_CHECK_PENDING)]
if {[file exists $pending_file] && [catch {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match upf_check/* $key]} { lappend pending $key }
  }
  close $handle
} message]} {
  puts "upf_check: FAIL pending list not read: $message"
  exit 1
}

# Judge each check
set failed 0
set listed 0
foreach name $::checks {
  if {![dict exists $::results $name]} { record $name 0 "cannot run: no result" }
  lassign [dict get $::results $name] ok figure
  set key upf_check/$level/$name
  set rows [lmap row $pending { if {[string match $row $key]} { set row } else continue }]
  if {$ok && $key in $pending} {
    puts "upf_check: $level/$name FAIL $figure, met but still on the pending list"
    incr failed
  } elseif {$ok} {
    puts "upf_check: $level/$name pass $figure"
  } elseif {[llength $rows]} {
    puts "upf_check: $level/$name FAIL $figure, pending as [lindex $rows 0]"
    incr listed
  } else {
    puts "upf_check: $level/$name FAIL $figure"
    incr failed
  }
}
puts "upf_check: $level [llength $::checks] checks, $failed failing, $listed pending"
exit [expr {$failed ? 1 : 0}]
