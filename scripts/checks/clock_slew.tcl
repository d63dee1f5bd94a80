# Slew at every clock-tree pin against the SDC's clock-path limit, for one mode and corner

proc fail {message} {
  puts "CLOCK_SLEW FAIL: $message"
  exit 1
}

foreach name {LEVEL MODE CORNER ODB SDC SPEF LIBS} {
  if {![info exists ::env(CLOCK_SLEW_$name)] || $::env(CLOCK_SLEW_$name) eq ""} {
    fail "CLOCK_SLEW_$name is not set"
  }
}
set label "$::env(CLOCK_SLEW_LEVEL) $::env(CLOCK_SLEW_MODE) $::env(CLOCK_SLEW_CORNER)"
foreach file [concat $::env(CLOCK_SLEW_ODB) $::env(CLOCK_SLEW_SDC) $::env(CLOCK_SLEW_SPEF) $::env(CLOCK_SLEW_LIBS)] {
  if {![file exists $file]} {
    fail "$label: $file not found"
  }
}

# Views and layout
if {[catch {
  foreach lib $::env(CLOCK_SLEW_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CLOCK_SLEW_ODB)
  read_spef $::env(CLOCK_SLEW_SPEF)
} message]} {
  fail "$label: $message"
}

# Clock-path limits
# Every set_max_transition that the SDC makes on clocks is noted on its way
# through, because OpenSTA keeps such a limit but has no command that reads
# it back. A limit without -clock_path or -data_path covers clock paths too.
set clock_limits [dict create]
set unread_limits {}
rename ::set_max_transition ::clock_slew_set_max_transition
proc ::set_max_transition {args} {
  global clock_limits unread_limits
  set clock_path [expr {"-clock_path" in $args || "-data_path" ni $args}]
  set values [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
  if {$clock_path && ([llength $values] != 2 || ![string is double -strict [lindex $values 0]])} {
    lappend unread_limits "set_max_transition $args"
  } elseif {$clock_path} {
    lassign $values limit objects
    foreach object $objects {
      if {[sta::object_type $object] eq "Clock"} {
        set name [get_name $object]
        if {![dict exists $clock_limits $name] || $limit < [dict get $clock_limits $name]} {
          dict set clock_limits $name $limit
        }
      }
    }
  }
  uplevel 1 [list ::clock_slew_set_max_transition {*}$args]
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOCK_SLEW_SDC)} message]} {
  fail "$label: $message"
}
set_propagated_clock [all_clocks]
if {[llength $unread_limits] > 0} {
  fail "$label: cannot read [join $unread_limits {; }]"
}

if {[dict size $clock_limits] == 0} {
  puts "CLOCK_SLEW N/A $label: $::env(CLOCK_SLEW_SDC) sets no clock-path slew limit"
  exit 0
}

# Clock-tree pins
# Ports carry no clock property. The first pins on a clock port's net are
# in the list, and the port's own slew is the SDC's driving cell.
set report_dir build/checks/clock_slew
if {[info exists ::env(CLOCK_SLEW_OUT)]} {
  set report_dir $::env(CLOCK_SLEW_OUT)
}
set report_path $report_dir/$::env(CLOCK_SLEW_LEVEL)_$::env(CLOCK_SLEW_MODE)_$::env(CLOCK_SLEW_CORNER).txt
file mkdir $report_dir
set report [open $report_path w]
puts $report "pin limit slew (ps)"
set checked 0
set over 0
set worst_margin ""
if {[catch {get_pins -hierarchical *} pins]} {
  fail "$label: $pins"
}
foreach object $pins {
  set limit ""
  foreach clock [get_property $object clocks] {
    set name [get_name $clock]
    if {[dict exists $clock_limits $name]} {
      set clock_limit [dict get $clock_limits $name]
      if {$limit eq "" || $clock_limit < $limit} {
        set limit $clock_limit
      }
    }
  }
  if {$limit eq ""} {
    continue
  }
  set slew [get_property $object slew_max]
  if {![string is double -strict $slew]} {
    fail "$label: no slew at [get_full_name $object]"
  }
  incr checked
  set margin [expr {$limit - $slew}]
  if {$worst_margin eq "" || $margin < $worst_margin} {
    set worst_margin $margin
    set worst_pin [get_full_name $object]
    set worst_slew $slew
  }
  if {$slew > $limit} {
    incr over
    puts $report [format "%s %.1f %.1f OVER" [get_full_name $object] $limit $slew]
  } else {
    puts $report [format "%s %.1f %.1f" [get_full_name $object] $limit $slew]
  }
}
close $report

if {$checked == 0} {
  fail "$label: no clock-tree pin found"
}
set limits [join [lmap {name limit} $clock_limits {format "%s %s" $name $limit}] ", "]
set summary [format "%s: %d clock-tree pins against %s; worst %s at %.1f ps; report %s" \
  $label $checked $limits $worst_pin $worst_slew $report_path]
if {$over > 0} {
  puts "CLOCK_SLEW FAIL $summary; $over pins over"
  exit 1
}
puts "CLOCK_SLEW PASS $summary"
exit 0
