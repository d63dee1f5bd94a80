# Setup and hold of the top with every lane copy timed from its own netlist and SPEF, for one corner and mode

proc fail {message} {
  puts "FLAT_TIMING FAIL $::label: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env(FLAT_TIMING_$name)] && [string trim $::env(FLAT_TIMING_$name)] ne ""} {
    return $::env(FLAT_TIMING_$name)
  }
  return $default
}

proc note {line} {
  lappend ::inputs $line
  puts "FLAT_TIMING $line"
}

proc inside {name lane_name} {
  string equal -length [string length $lane_name/] $lane_name/ $name
}

# Inputs
set label "[setting CORNER ?] [setting MODE ?]"
foreach name {CORNER MODE TOP TOP_NETLIST LANE LANE_NETLIST LIBS SDC} {
  if {[setting $name] eq ""} {
    fail "FLAT_TIMING_$name is not set"
  }
}
set top $::env(FLAT_TIMING_TOP)
set lane $::env(FLAT_TIMING_LANE)

# Placed netlists have neither a SPEF nor a clock tree. FLAT_TIMING_PLACED=1
# times them without parasitics and with ideal clocks, to develop this check
# before routing. Its figures are no sign-off figures, and make never sets it.
set placed [expr {[setting PLACED 0] eq "1"}]
if {$placed} {
  append label " (placed, no SPEF, ideal clocks)"
}

# Files
set files [concat $::env(FLAT_TIMING_LIBS) $::env(FLAT_TIMING_TOP_NETLIST) $::env(FLAT_TIMING_LANE_NETLIST) $::env(FLAT_TIMING_SDC)]
if {!$placed} {
  foreach name {TOP_SPEF LANE_SPEF} {
    if {[setting $name] eq ""} {
      fail "FLAT_TIMING_$name is not set"
    }
    lappend files $::env(FLAT_TIMING_$name)
  }
}
if {[info commands ::ord::get_db] ne ""} {
  if {[setting LEFS] eq ""} {
    fail "FLAT_TIMING_LEFS is not set, and OpenROAD links only against LEF masters"
  }
  lappend files {*}$::env(FLAT_TIMING_LEFS)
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

# Threads
sta::set_thread_count [setting THREADS 1]
set inputs {}

# Views and netlists
if {[catch {
  foreach lib $::env(FLAT_TIMING_LIBS) {
    read_liberty $lib
    note "read liberty $lib"
  }
  # Under OpenROAD, link against LEF masters and keep the modules with -hier.
  # Its hierarchical link leaves nets across a lane's edge partly annotated,
  # so there this check fails on annotation and sta is the tool to use.
  set hierarchy {}
  if {[info commands ::ord::get_db] ne ""} {
    foreach lef [setting LEFS] {
      read_lef $lef
      note "read LEF $lef"
    }
    set hierarchy -hier
  } else {
    note "not read: LEF (OpenSTA links against the Liberty views)"
  }
  read_verilog $::env(FLAT_TIMING_TOP_NETLIST)
  note "read netlist $::env(FLAT_TIMING_TOP_NETLIST)"
  read_verilog $::env(FLAT_TIMING_LANE_NETLIST)
  note "read netlist $::env(FLAT_TIMING_LANE_NETLIST) for module $lane"
  link_design {*}$hierarchy $top
} message]} {
  fail $message
}

# Lane copies
# OpenROAD renames the second and later copies after their instance, so a
# name that starts with the lane's counts too.
set lane_cells {}
foreach cell [get_cells -quiet -hierarchical -filter "is_hierarchical == 1 || ref_name == $lane" *] {
  set ref_name [get_property $cell ref_name]
  if {$ref_name eq $lane || [string match "${lane}_*" $ref_name]} {
    lappend lane_cells $cell
  }
}
if {[llength $lane_cells] == 0} {
  fail "$top holds no instance of $lane"
}
set copies [setting COPIES]
if {$copies ne "" && [llength $lane_cells] != $copies} {
  fail "$top holds [llength $lane_cells] instances of $lane, not $copies"
}
# Copies linked as modules
set lane_names {}
foreach cell $lane_cells {
  set name [get_full_name $cell]
  if {![get_property $cell is_hierarchical]} {
    fail "$name is a leaf cell, not linked to $lane from $::env(FLAT_TIMING_LANE_NETLIST)"
  }
  lappend lane_names $name
}

# Leaf cells
# Cells without a view or a connection (taps) are left out; any other cell
# without a view is unlinked and fails the check, as its paths go untimed.
set leaf_count [dict create $top 0]
foreach lane_name $lane_names {
  dict set leaf_count $lane_name 0
}
set physical_only 0
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  set name [get_full_name $instance]
  if {[$instance liberty_cell] eq "NULL"} {
    if {[llength [get_pins -quiet -of_objects $instance]] == 0} {
      incr physical_only
      continue
    }
    lappend unlinked "$name ([get_property $instance ref_name])"
  }
  set owner $top
  foreach lane_name $lane_names {
    if {[inside $name $lane_name]} {
      set owner $lane_name
      break
    }
  }
  dict incr leaf_count $owner
}
if {[llength $unlinked] > 0} {
  fail "[llength $unlinked] unlinked instances, first [join [lrange $unlinked 0 4] {, }]"
}
# Cells of each copy
set lane_counts [lsort -unique [lmap name $lane_names {dict get $leaf_count $name}]]
if {[llength $lane_counts] != 1 || $lane_counts == 0} {
  fail "copies of $lane differ or are empty: [lmap name $lane_names {list $name [dict get $leaf_count $name]}]"
}
note "linked $top with [llength $lane_names] copies of $lane, $lane_counts cells each,\
 [dict get $leaf_count $top] cells of the top's own, $physical_only physical-only cells left out"

# Parasitics
# Read the top's SPEF before the lanes': each lane's then joins the nets that
# cross its edge, while a later read of the top's drops their lane side.
proc read_parasitics {} {
  read_spef $::env(FLAT_TIMING_TOP_SPEF)
  foreach lane_name $::lane_names {
    read_spef -path $lane_name $::env(FLAT_TIMING_LANE_SPEF)
  }
}
if {$placed} {
  note "not read: SPEF of $top or $lane (FLAT_TIMING_PLACED=1)"
} else {
  if {[catch read_parasitics message]} {
    fail $message
  }
  note "read SPEF $::env(FLAT_TIMING_TOP_SPEF) for $top"
  note "read SPEF $::env(FLAT_TIMING_LANE_SPEF) for each of [llength $lane_names] copies of $lane"
}

# Constraints
# Read the SDC after the parasitics, since its port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built [expr {!$placed}]
if {[catch {read_sdc $::env(FLAT_TIMING_SDC)} message]} {
  fail $message
}
note "read SDC $::env(FLAT_TIMING_SDC)"
if {$placed} {
  note "not set: propagated clocks (FLAT_TIMING_PLACED=1, no clock tree)"
} else {
  set_propagated_clock [all_clocks]
  note "set propagated clocks on [join [lmap clock [all_clocks] {get_name $clock}] {, }]"
}

# Typical-only macros
# Derate the SRAM by 10% as the lane's SDC does, since it has a typical view
# only and the top's SDC does not know it.
foreach cell_name [setting TYPICAL_CELLS] {
  set lib_cells [get_lib_cells -quiet */$cell_name]
  if {[llength $lib_cells] == 0} {
    fail "no Liberty cell $cell_name to derate"
  }
  set_timing_derate -early 0.90 -cell_delay $lib_cells
  set_timing_derate -late 1.10 -cell_delay $lib_cells
  note "set derates of 0.90 early and 1.10 late on $cell_name"
}

# Read the parasitics again: OpenSTA times a set_load made after read_spef
# wrongly until the SPEF is read once more.
if {!$placed} {
  if {[catch read_parasitics message]} {
    fail $message
  }
  note "read both SPEFs again after the SDC, in the same order"
}

# Annotation
# Count only drivers whose net reaches a load, since a dangling output has
# no wire for the SPEF to give.
set unannotated_top {}
set unannotated_lanes {}
set partial 0
if {!$placed} {
  with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $listing -> total]
      || ![regexp {Found (\d+) partially unannotated drivers} $listing -> partial]} {
    fail "cannot read report_parasitic_annotation: [string range $listing 0 200]"
  }
  foreach line [split $listing \n] {
    if {[string match "Found * partially*" $line]} {
      break
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {[llength $pin] != 1} {
      fail "cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1 || $net eq "NULL"
        || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      continue
    }
    set full_name [get_full_name $pin]
    set owner top
    foreach lane_name $lane_names {
      if {[inside $full_name $lane_name]} {
        set owner lanes
      }
    }
    lappend unannotated_$owner $full_name
  }
  note "parasitics: $total drivers unannotated, [llength $unannotated_lanes] of them loaded in the lanes and\
 [llength $unannotated_top] in the top; $partial partially annotated"
}

# Slack
set results [dict create]
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set violators [sta::endpoint_violation_count $side]
  if {![string is double -strict $wns] || ![string is double -strict $tns] || abs($wns) > 1e6} {
    fail "no $check slack: worst $wns, total $tns (no constrained path)"
  }
  dict set results $check [list $wns $tns $violators]
}

# Paths across each copy's edge
set crossings [dict create input {} output {}]
foreach lane_name $lane_names lane_cell $lane_cells {
  foreach direction {input output} {
    set pins [get_pins -quiet -of_objects $lane_cell -filter "direction == $direction"]
    if {[llength $pins] == 0} {
      continue
    }
    foreach path [find_timing_paths -through $pins -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set entering [expr {![inside $start $lane_name] && [inside $end $lane_name]}]
      set leaving [expr {[inside $start $lane_name] && ![inside $end $lane_name]}]
      if {$direction eq "input" && $entering || $direction eq "output" && $leaving} {
        dict set crossings $direction $lane_name [list [get_property $path slack] $start $end]
        break
      }
    }
  }
}

# Report
set report_dir [setting OUT build/checks/flat_timing]
file mkdir $report_dir
set report_path $report_dir/$::env(FLAT_TIMING_CORNER)_$::env(FLAT_TIMING_MODE).rpt
set report [open $report_path w]
puts $report "Flat timing of $top, $label"
puts $report ""
puts $report "Read, set and left out"
foreach line $inputs {
  puts $report "  $line"
}
puts $report ""
puts $report "Slack (ps)"
puts $report [format "  %-6s %10s %12s %10s" check WNS TNS violators]
dict for {check values} $results {
  puts $report [format "  %-6s %10.1f %12.1f %10d" $check {*}$values]
}
puts $report ""
puts $report "Unannotated loaded drivers"
if {$placed} {
  puts $report "  not counted: no SPEF read"
} else {
  puts $report "  lanes [llength $unannotated_lanes], top [llength $unannotated_top], partially annotated $partial"
  foreach name [lrange [concat $unannotated_lanes $unannotated_top] 0 19] {
    puts $report "  $name"
  }
}
puts $report ""
puts $report "Worst setup path across each copy's edge (ps)"
foreach {direction heading} {input into output "out of"} {
  foreach lane_name $lane_names {
    if {[dict exists $crossings $direction $lane_name]} {
      lassign [dict get $crossings $direction $lane_name] slack start end
      puts $report [format "  %-6s %-20s %8.1f  %s -> %s" $heading $lane_name $slack $start $end]
    } else {
      puts $report [format "  %-6s %-20s %8s" $heading $lane_name none]
    }
  }
}
puts $report ""
close $report

# Worst paths
set path_count [setting PATHS 10]
foreach {check side} {setup max hold min} {
  set report [open $report_path a]
  puts $report "Worst $check paths, $path_count for each path group"
  close $report
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 >> $report_path
}

# Problems
set problems {}
dict for {check values} $results {
  lassign $values wns tns violators
  if {$wns < 0} {
    lappend problems [format "%s WNS %.1f ps, TNS %.1f ps over %d endpoints" $check $wns $tns $violators]
  }
}
if {[llength $unannotated_lanes] > 0} {
  lappend problems "[llength $unannotated_lanes] loaded drivers unannotated in the lanes, first [lindex $unannotated_lanes 0]"
}
if {[llength $unannotated_top] > 0} {
  lappend problems "[llength $unannotated_top] loaded drivers unannotated in the top, first [lindex $unannotated_top 0]"
}
if {$partial > 0} {
  lappend problems "$partial drivers partially annotated"
}
foreach {direction heading} {input into output "out of"} {
  set reached [dict size [dict get $crossings $direction]]
  if {$reached < [llength $lane_names]} {
    lappend problems "no path $heading [expr {[llength $lane_names] - $reached}] of the copies"
  }
}

# Verdict line
lassign [dict get $results setup] setup_wns setup_tns
lassign [dict get $results hold] hold_wns hold_tns
set summary [format "setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps; %d copies of %s; report %s" \
  $setup_wns $setup_tns $hold_wns $hold_tns [llength $lane_names] $lane $report_path]
if {[llength $problems] > 0} {
  puts "FLAT_TIMING FAIL $label: [join $problems {; }]; $summary"
  exit 1
}
puts "FLAT_TIMING PASS $label: $summary"
exit 0
