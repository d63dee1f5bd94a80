# Insertion delay and skew of every clock at the register and macro clock pins, for one level and corner

proc fail {message} {
  puts "CLOCK_TREE FAIL $::label: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env(CLOCK_TREE_$name)] && [string trim $::env(CLOCK_TREE_$name)] ne ""} {
    return $::env(CLOCK_TREE_$name)
  }
  return $default
}

proc note {line} {
  lappend ::inputs $line
  puts "CLOCK_TREE $line"
}

# Inputs
set label "[setting LEVEL ?] [setting CORNER ?]"
foreach name {LEVEL CORNER ODB SDC LIBS SKEW_LIMIT BALANCE_LIMIT} {
  if {[setting $name] eq ""} {
    fail "CLOCK_TREE_$name is not set"
  }
}
foreach name {SKEW_LIMIT BALANCE_LIMIT} {
  if {![string is double -strict $::env(CLOCK_TREE_$name)] || $::env(CLOCK_TREE_$name) <= 0} {
    fail "CLOCK_TREE_$name is not a positive figure in ps: $::env(CLOCK_TREE_$name)"
  }
}
# Limits in ps
set skew_limit $::env(CLOCK_TREE_SKEW_LIMIT)
set balance_limit $::env(CLOCK_TREE_BALANCE_LIMIT)

# A database from before routing has no SPEF. CLOCK_TREE_ESTIMATE=1 times it
# on placement parasitics with the flow's clock wire setting, to develop this
# check before routing. Its figures are no sign-off figures, and make never sets it.
set estimate [expr {[setting ESTIMATE 0] eq "1"}]
if {$estimate} {
  append label " (estimated parasitics)"
}

# Files
set files [concat $::env(CLOCK_TREE_LIBS) $::env(CLOCK_TREE_ODB) $::env(CLOCK_TREE_SDC)]
if {$estimate} {
  set rc_script $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  lappend files $rc_script
} elseif {[setting SPEF] eq ""} {
  fail "CLOCK_TREE_SPEF is not set"
} else {
  lappend files $::env(CLOCK_TREE_SPEF)
}

# Lane insertion file, at the top
set lane [setting LANE]
if {$lane ne ""} {
  if {[setting LANE_INSERTION] eq ""} {
    fail "CLOCK_TREE_LANE is $lane but CLOCK_TREE_LANE_INSERTION is not set"
  }
  lappend files $::env(CLOCK_TREE_LANE_INSERTION)
}
set missing {}
foreach file $files {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  fail "not found: [join $missing {, }]"
}
set inputs {}

# Views and layout
if {[catch {
  foreach lib $::env(CLOCK_TREE_LIBS) {
    read_liberty $lib
    note "read liberty $lib"
  }
  read_db $::env(CLOCK_TREE_ODB)
  note "read database $::env(CLOCK_TREE_ODB)"
  if {$estimate} {
    source $rc_script
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    note "not read: SPEF; estimated placement parasitics, clock wires as M5 (CLOCK_TREE_ESTIMATE=1)"
  } else {
    read_spef $::env(CLOCK_TREE_SPEF)
    note "read SPEF $::env(CLOCK_TREE_SPEF)"
  }
} message]} {
  fail $message
}

# Constraints
# Use the functional SDC only: with scan_en held at 1, OpenSTA passes no
# clock edge through a clock gate, and the registers behind it read unclocked.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOCK_TREE_SDC)} message]} {
  fail $message
}
set_propagated_clock [all_clocks]
note "read SDC $::env(CLOCK_TREE_SDC)"
note "set propagated clocks on [join [lmap clock [all_clocks] {get_name $clock}] {, }]"

# Lane insertion
set lane_insertion [dict create]
if {$lane ne ""} {
  set handle [open $::env(CLOCK_TREE_LANE_INSERTION)]
  foreach line [split [read $handle] \n] {
    if {[string match "#*" $line]} {
      continue
    }
    if {[regexp {^(\S+) (-?[0-9.]+)$} $line -> clock_name value]} {
      dict set lane_insertion $clock_name $value
    } elseif {[string trim $line] ne ""} {
      fail "cannot read the line '$line' of $::env(CLOCK_TREE_LANE_INSERTION)"
    }
  }
  close $handle
  if {[dict size $lane_insertion] == 0} {
    fail "$::env(CLOCK_TREE_LANE_INSERTION) gives no insertion delay"
  }
  note "read insertion delays of $lane from $::env(CLOCK_TREE_LANE_INSERTION): $lane_insertion"
} else {
  note "not read: a lane's insertion delays (CLOCK_TREE_LANE not set, no balance to judge)"
}

# Macro masters
set macro_masters {}
foreach db_lib [[ord::get_db] getLibs] {
  foreach master [$db_lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
if {$lane ne "" && $lane ni $macro_masters} {
  fail "$lane is no block of $::env(CLOCK_TREE_ODB)"
}

# Active edge of a clock pin
set edges [dict create]
proc active_edge {pin} {
  global edges
  set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  if {[llength $lib_cell] == 0} {
    return ""
  }
  set key [list [get_name $lib_cell] [get_property $pin lib_pin_name]]
  if {![dict exists $edges $key]} {
    set edge ""
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"} && [[$arc_set from] name] eq [lindex $key 1]} {
        set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
    dict set edges $key $edge
  }
  return [dict get $edges $key]
}

# Arrival at a clock pin
# Take the midpoint of early and late arrival, so that the SDC's derates
# cancel and only the tree's own spread is left.
proc arrival {pin edge} {
  if {$edge eq ""} {
    return ""
  }
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Sinks
set sinks [dict create]
set unclocked {}
set shared 0
set register_pins 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macro_masters} {
    continue
  }
  incr register_pins
  set clocks [get_property $pin clocks]
  set time [arrival $pin [active_edge $pin]]
  if {[llength $clocks] == 0 || $time eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[llength $clocks] > 1} {
    incr shared
  }
  foreach clock $clocks {
    dict lappend sinks [list [get_name $clock] registers] $time
  }
}
set macro_pins {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] ni $macro_masters} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    # Take the rising edge where a macro has no clock-to-output arc, as a
    # lane without a timing view has none.
    set edge [active_edge $pin]
    set time [arrival $pin [expr {$edge eq "" ? "rise" : $edge}]]
    if {$time eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    foreach clock $clocks {
      dict lappend sinks [list [get_name $clock] macros] $time
      dict lappend macro_pins [get_name $clock] [list [get_full_name $pin] [get_property $cell ref_name] $time]
    }
  }
}
if {[dict size $sinks] == 0} {
  fail "no clock reaches a register or a macro"
}
note "sinks: $register_pins register clock pins and [llength [concat {*}[dict values $macro_pins]]] macro clock pins,\
 [llength $unclocked] without a clock arrival, $shared with more than one clock"

# Count, extremes, mean and spread
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] $low $mean $high [expr {$high - $low}]
}

# Insertion and skew
set problems {}
if {[llength $unclocked] > 0} {
  lappend problems "[llength $unclocked] clock pins without a clock arrival, first [lindex $unclocked 0]"
}
set table {}
set figures {}
set insertion [dict create]
foreach key [lsort [dict keys $sinks]] {
  lassign $key clock_name kind
  lassign [spread [dict get $sinks $key]] count low mean high skew
  lappend table [format "  %-10s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $clock_name $kind $count $low $mean $high $skew]
  lappend figures [format "%s %s mean %.1f skew %.1f" $clock_name $kind $mean $skew]
  if {$kind eq "registers"} {
    set window [expr {$skew_limit / 2.0}]
    set outside 0
    foreach time [dict get $sinks $key] {
      if {abs($time - $mean) > $window} {
        incr outside
      }
    }
    lappend table [format "  %-10s %d registers more than %.1f ps from the mean" $clock_name $outside $window]
    dict set insertion $clock_name $mean
    if {$skew > $skew_limit} {
      lappend problems [format "%s skew %.1f ps over %s ps at %d registers" $clock_name $skew $skew_limit $count]
    }
  }
}

# Balance
# Add the lane's own insertion to each copy's clock pin arrival and compare
# the sum with the mean of the top's registers.
set balance {}
dict for {clock_name pins} $macro_pins {
  foreach entry $pins {
    lassign $entry pin_name master time
    if {$master ne $lane} {
      continue
    }
    if {![dict exists $lane_insertion $clock_name]} {
      fail "$::env(CLOCK_TREE_LANE_INSERTION) gives no insertion delay for $clock_name at $pin_name"
    }
    if {![dict exists $insertion $clock_name]} {
      fail "$clock_name reaches $pin_name but no register of the top's own"
    }
    set lane_registers [expr {$time + [dict get $lane_insertion $clock_name]}]
    set offset [expr {$lane_registers - [dict get $insertion $clock_name]}]
    lappend balance [format "  %-10s %-28s %8.1f %8.1f %8.1f %8.1f" $clock_name $pin_name $time \
      [dict get $lane_insertion $clock_name] $lane_registers $offset]
    if {abs($offset) > $balance_limit} {
      lappend problems [format "%s at %s: lane registers at %.1f ps, %+.1f ps from the top's mean, over %s ps" \
        $clock_name $pin_name $lane_registers $offset $balance_limit]
    }
  }
}
if {$lane ne "" && [llength $balance] == 0} {
  lappend problems "no clock pin of $lane found"
}

# Report and insertion file
set report_dir [setting OUT build/checks/clock_tree]
file mkdir $report_dir
set stem $report_dir/$::env(CLOCK_TREE_LEVEL)_$::env(CLOCK_TREE_CORNER)
set report [open $stem.txt w]
puts $report "Clock tree, $label"
puts $report ""
puts $report "Read, set and left out"
foreach line $inputs {
  puts $report "  $line"
}
puts $report ""
puts $report "Arrival at the clock pins (ps), midway between early and late"
puts $report [format "  %-10s %-10s %7s %8s %8s %8s %8s" clock sinks count min mean max skew]
puts $report [join $table \n]
puts $report "  skew limit $skew_limit ps at the registers; macro clock pins are not held to it"
set clock_names [dict keys $insertion]
if {[llength $clock_names] > 1} {
  set first [lindex $clock_names 0]
  foreach clock_name [lrange $clock_names 1 end] {
    puts $report [format "  %s mean against %s mean: %+.1f ps (reported, not judged)" $clock_name $first \
      [expr {[dict get $insertion $clock_name] - [dict get $insertion $first]}]]
  }
}
puts $report ""
puts $report "Macro clock pins (ps)"
dict for {clock_name pins} $macro_pins {
  foreach entry $pins {
    lassign $entry pin_name master time
    puts $report [format "  %-10s %-36s %-20s %8.1f" $clock_name $pin_name $master $time]
  }
}
if {$lane ne ""} {
  puts $report ""
  puts $report "Balance of each $lane copy against the top's registers (ps), limit $balance_limit"
  puts $report [format "  %-10s %-28s %8s %8s %8s %8s" clock pin arrival lane sum offset]
  puts $report [join $balance \n]
}
if {[llength $unclocked] > 0} {
  puts $report ""
  puts $report "Clock pins without a clock arrival"
  foreach pin_name [lrange $unclocked 0 49] {
    puts $report "  $pin_name"
  }
}
close $report

# Insertion file, read by the top's run
set handle [open $stem.insertion w]
dict for {clock_name mean} $insertion {
  puts $handle [format "%s %.1f" $clock_name $mean]
}
close $handle

# Verdict
set summary "[join $figures {, }] ps; report $stem.txt"
if {[llength $problems] > 0} {
  puts "CLOCK_TREE FAIL $label: [join $problems {; }]; $summary"
  exit 1
}
puts "CLOCK_TREE PASS $label: $summary"
exit 0
