# Timing ECO on a routed level (the lane, or the top)

source flow/scripts/route_settings.tcl
set start build/$level/pnr/final.odb
if {[info exists ::env(ECO_START)]} {
  set start $::env(ECO_START)
}
load_corners $start
read_routed_timing
set_dont_use $dont_use_cells

# Fillers go before the parasitics are set up: removed after the estimate,
# they left repair with an inconsistent parasitics state (EST-0104).
remove_fillers

# Parasitics
# The flow's extraction of the start database, unless ECO_PARASITICS names
# a folder of sign-off's own extraction of that same layout (SS.spef and
# FF.spef). Sign-off's folder is not read by default, because it may hold
# the extraction of an older layout.
# The placement estimate goes in first, so that repair times the nets it
# changes on that estimate and not on wire-load models (EST-0027): the
# lane's first round had put no buffer on a 305 ps slew net that its
# estimate missed. The extraction then replaces it for every other net.
estimate_parasitics -placement
foreach {corner signoff_corner} {slow SS fast FF} {
  set spef [file rootname $start].spef
  if {[info exists ::env(ECO_PARASITICS)]} {
    set spef $::env(ECO_PARASITICS)/$signoff_corner.spef
  }
  utl::info FLW 160 "$corner corner parasitics from $spef"
  read_spef -corner $corner $spef
}
report_corner_slack "ECO start"

# Router violations at the start
# The ECO is taken only when its route ends with fewer violations than the
# routed database it starts from, whose router report ECO_START_DRC names.
# Each violation as its kind: type, sources and layer, without the box.
proc violations_in {report} {
  if {![file exists $report]} {
    utl::error FLW 165 "No router report $report."
  }
  set input [open $report]
  set kinds {}
  set kind {}
  foreach line [split [read $input] "\n"] {
    if {[regexp {^violation type: (.*)$} $line - type]} {
      if {$kind ne {}} {
        utl::error FLW 169 "Unparsed violation in $report: $kind"
      }
      set kind [list [string trim $type]]
    } elseif {[regexp {^\s*srcs: (.*)$} $line - sources]} {
      lappend kind [lsort [regexp -all -inline {\S+} $sources]]
    } elseif {[regexp {^\s*bbox = .* on Layer (\S+)} $line - layer]} {
      if {[llength $kind] != 2} {
        utl::error FLW 169 "Unparsed violation in $report: $line"
      }
      lappend kinds [join [concat $kind [list $layer]] " | "]
      set kind {}
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 169 "Unparsed line in $report: $line"
    }
  }
  close $input
  if {$kind ne {}} {
    utl::error FLW 169 "Unparsed violation at the end of $report: $kind"
  }
  return $kinds
}
set start_report build/$level/pnr/reports/route_drc.rpt
if {[info exists ::env(ECO_START_DRC)]} {
  set start_report $::env(ECO_START_DRC)
}
set start_kinds [violations_in $start_report]
set start_violations [llength $start_kinds]

set block [ord::get_db_block]

# Grid edits on a routed database built before them (ECO_PDN_STACKS): the
# top's spine stacks on lane drop via arrays, flow/scripts/pdn_stacks.tcl.
if {[info exists ::env(ECO_PDN_STACKS)] && $::env(ECO_PDN_STACKS)} {
  source flow/scripts/pdn_stacks.tcl
  utl::info FLW 189 "[remove_stacks_on_drop_arrays] spine M5 stacks on lane drop via arrays removed."
}

# Cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental

# Slow signal nets on the extraction: flow/scripts/slew_nets.tcl, when
# ECO_SLEW_NETS is 1. Nets that it and the clock steps change without
# changing a cell on them are listed in eco_reroute_nets, so that they lose
# their wires too. It is off in the make rules: on the lane's fourth round
# (eco_lane_round4) the router took the buffered nets' trunks round again,
# so sign-off found 53 slow pins where it had found 17, the worst now at
# the new buffers' inputs, and setup fell from +1.2 to -133.7 ps through a
# trunk that the repair had timed on the placement estimate.
set dbu [$block getDbUnitsPerMicron]
set eco_reroute_nets {}
source flow/scripts/slew_nets.tcl
if {[info exists ::env(ECO_SLEW_NETS)] && $::env(ECO_SLEW_NETS)} {
  mend_slow_nets
}

# Repair
# The routed wires stay as extracted while repair works, so its estimate of
# new and moved nets comes from global routing.
# Setup and hold go in separate calls, as in the global route stage.
# Setup repair sizes only: no buffers, no pin swaps, no clones. On the
# routed lane its buffering moves stopped a second round, one building a
# buffer tree from a net's partial global route (RSZ-0074) and one removing
# a buffer (a crash). A net whose pins a swap or a clone reconnects loses
# its extraction for the placement estimate, which the repair then trusts:
# on the row-cut lane's third round it read +10.6 ps after 7 resizes and 2
# swaps, and the round's own extraction -81.9 ps. Sizing alone keeps each
# net's extraction: from that round's database it resized 111 cells, and
# with the extraction read again afterwards setup read +10.6 ps.
# ECO_DESIGN_REPAIR at 0 leaves out the electrical repair, and
# ECO_SETUP_MOVES at vt limits setup repair to changes of threshold voltage,
# which keep every cell's place and wires: for a round on a database whose
# router left violations in a crowded area, where any cell that moves
# takes its neighbours' wires with it.
if {![info exists ::env(ECO_DESIGN_REPAIR)] || $::env(ECO_DESIGN_REPAIR)} {
  repair_design -verbose
}
set setup_moves {}
if {[info exists ::env(ECO_SETUP_MOVES)] && $::env(ECO_SETUP_MOVES) eq "vt"} {
  set setup_moves [list -sequence vt_swap]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal \
  -skip_pin_swap -skip_gate_cloning -verbose {*}$setup_moves

# Drivers of slow nets sized up: flow/scripts/slew_nets.tcl, when
# ECO_SLOW_DRIVERS is 1. The slow pins are read after setup repair, on the
# extraction of every net that it left as it was.
if {[info exists ::env(ECO_SLOW_DRIVERS)] && $::env(ECO_SLOW_DRIVERS)} {
  size_slow_drivers
}

# Slow clock branches and leaves: flow/scripts/clock_leaves.tcl. With
# ECO_CLOCK_BRANCHES at 1 a tree buffer at the slow end of a branch net
# moves one stage up, and with ECO_CLOCK_BRANCHES at place it moves to the
# centre of its loads instead; with ECO_CLOCK_LEAVES at 1 slow leaves are
# split.
# Both follow setup repair, which then still reads their nets' extraction,
# and go ahead of hold repair, which times the new arrivals. Moving
# branches is off in the make rules: on the lane's fourth round the two
# nets that took the moved buffers were routed anew with the root clock
# rule's double spacing and left 10 M6 spacing violations against SRAM
# and lane obstructions beyond the start's kinds, and the gate refused the
# round (FLW-0167).
if {[info exists ::env(ECO_CLOCK_BRANCHES)] && $::env(ECO_CLOCK_BRANCHES) eq "place"} {
  source flow/scripts/clock_leaves.tcl
  place_slow_branches
} elseif {[info exists ::env(ECO_CLOCK_BRANCHES)] && $::env(ECO_CLOCK_BRANCHES) ne "0"} {
  source flow/scripts/clock_leaves.tcl
  lift_slow_branches
}
if {[info exists ::env(ECO_CLOCK_LEAVES)] && $::env(ECO_CLOCK_LEAVES)} {
  source flow/scripts/clock_leaves.tcl
  split_clock_leaves
}

repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -repair_tns 100 -verbose

# Hold endpoints that repair left
# repair_timing -hold can leave a few endpoints unmended (RSZ-0064); at the
# top it left lane outputs into the third drain column at -37.5 ps with
# 310 ps of setup slack. Each such endpoint gets one buffer ahead of its
# pin a round, while its setup slack exceeds the setup margin by the
# buffer's worth, for at most four rounds.
set hold_eco_buffer BUFx2_ASAP7_75t_L
set hold_eco_setup_need [expr {$setup_margin + 40.0}]
set hold_eco_count 0
for {set round 1} {$round <= 4} {incr round} {
  set mended 0
  set left 0
  # Endpoint names first: a later query updates timing, which frees the
  # paths (a crash in getProperty otherwise).
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 2000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  foreach name $ends {
    set pin [get_pins $name]
    incr left
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $hold_eco_setup_need} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} {
      continue
    }
    lassign [$db_pin getAvgXY] - x y
    set dbu [$block getDbUnitsPerMicron]
    incr hold_eco_count
    incr mended
    insert_buffer -buffer_cell $hold_eco_buffer -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_eco_$hold_eco_count -net_name hold_eco_net_$hold_eco_count
  }
  utl::info FLW 163 "Hold leftovers, round $round: $left endpoints under 0 ps, $mended given a buffer."
  if {$mended == 0} {
    break
  }
}

# A change of threshold voltage only: the same cell in another Vt, whose
# outline and pins are the same, so it keeps its place and its wires. On
# the top's first ECO on the sixth pass, 149 of setup repair's 183 resized
# cells were such swaps, and taking their nets' wires with the rest (1,295
# nets) took the router from 207 violations to 31,409 after its first
# iteration and 18,330 after its fourth, nearly all in the spine's east
# end (eco_top_sixth).
proc vt_swap_only {before after} {
  set pattern {_ASAP7_75t_(L|R|SL)$}
  expr {[regexp $pattern $before] && [regsub $pattern $before {}] eq [regsub $pattern $after {}]}
}

# Legalize new and resized cells only
# Every other cell, a Vt swap included, is locked around detailed placement, so that nothing
# else moves, and set back afterwards; a cell that a step above moved stays free.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 1] eq [$inst getLocation]
      && ([vt_swap_only [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]
          || [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName])} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# What legalization may move, by kind, so that the log shows it: new cells,
# cells resized to another outline, and any other cell left unlocked.
set free_kinds [dict create new 0 resized 0 other 0]
set free_other {}
set new_by_kind [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict incr free_kinds new
    regsub {[0-9]+$} $name {} prefix
    dict incr new_by_kind "[[$inst getMaster] getName] $prefix"
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict incr free_kinds resized
  } else {
    dict incr free_kinds other
    if {[llength $free_other] < 20} {
      lappend free_other "$name [lindex [dict get $before $name] 0] [lindex [dict get $before $name] 2]"
    }
  }
}
utl::info FLW 184 "Cells that legalization may move: [dict get $free_kinds new] new, [dict get $free_kinds resized] resized, [dict get $free_kinds other] other."
foreach entry $free_other {
  utl::info FLW 185 "Unlocked unchanged cell: $entry"
}
dict for {kind count} $new_by_kind {
  utl::info FLW 190 "New cells: $count of $kind (master, name)."
}
# New and resized cells keep one site clear on each side, so that a cell
# pressed against an unchanged neighbour leaves every pin of both with an
# access point. Without it the top's first ECO stopped in detailed route on
# a scan flop's SE pin beside a new hold buffer (DRT-1231).
set moved {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lappend moved $cell
  }
}
if {[llength $moved] > 0} {
  set_placement_padding -instances $moved -left 1 -right 1
}
detailed_placement
if {[llength $moved] > 0} {
  set_placement_padding -instances $moved -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of changed nets
# Nets on a new, resized or moved cell lose their routing, so that the
# router does not start from wires that end on a pin that has gone.
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {($master eq [[$inst getMaster] getName] || [vt_swap_only $master [[$inst getMaster] getName]])
        && $location eq [$inst getLocation]} {
      continue
    }
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $changed_nets} {
      lappend changed_nets $net
    }
  }
}
foreach net $eco_reroute_nets {
  if {$net ni $changed_nets} {
    lappend changed_nets $net
  }
}
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 161 "$changed_cells cells new, resized or moved, [llength $changed_nets] nets rerouted."

global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# The router keeps the wires of unchanged nets and works on the changed
# nets and on the violations left by the routed stage. It converges slowly
# in the SRAM channels (8,921 violations after the first iteration, 4,038
# after the ninth and 3,814 after the tenth, about 12 minutes each on eight
# threads), so the stage stops after nine.
# A pin that an ECO cell leaves without an access point stops the router
# (DRT-1231), on a net that the ECO did not touch: the top's first ECO
# stopped so on a scan flop's SE pin next to a hold buffer. The pin's net
# then loses its wires too, keeping its guides, and the router runs again,
# up to four times. The pin's name is read from the stage's log (ECO_LOG).
# Eight threads, or ECO_THREADS when another run shares the machine.
# ECO_ROUTE_ITERATIONS sets another last iteration: the top's full route
# went from 20,029 violations after its third iteration to 207 after its
# thirteenth, so a round there needs more than nine.
set eco_threads 8
if {[info exists ::env(ECO_THREADS)]} {
  set eco_threads $::env(ECO_THREADS)
}
set eco_last_iteration 8
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
  set eco_last_iteration $::env(ECO_ROUTE_ITERATIONS)
}
set_thread_count $eco_threads
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $report_dir/route_drc_eco.rpt -droute_end_iter $eco_last_iteration \
      -drc_report_iter_step 1 -verbose 1} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt > 4 || ![info exists ::env(ECO_LOG)]} {
    error $message
  }
  after 2000
  set log [open $::env(ECO_LOG)]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  set freed 0
  foreach {- pin} $pins {
    set term [get_pins -quiet $pin]
    if {$term eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $term] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  utl::info FLW 164 "Router stopped on a pin without access (attempt $attempt): [expr {[llength $pins] / 2}] pins in the log, $freed nets freed."
  if {$freed == 0} {
    error $message
  }
}
if {![design_is_routed -verbose]} {
  utl::error FLW 162 "Nets are left unrouted after the ECO."
}

# The ECO is taken when its route has fewer violations than its start, or
# no violation of a kind (type, sources, layer) beyond those its start
# already had. The lane's third round ended with the 15 that its start had,
# M6 spacing between the root clock nets' double-spacing rule and the
# lane's own obstructions, which the ECO changes nothing near.
set eco_kinds [violations_in $report_dir/route_drc_eco.rpt]
set eco_violations [llength $eco_kinds]
set new_kinds $eco_kinds
foreach kind $start_kinds {
  set index [lsearch -exact $new_kinds $kind]
  if {$index >= 0} {
    set new_kinds [lreplace $new_kinds $index $index]
  }
}
utl::info FLW 166 "Router violations: $start_violations at the start ($start_report), $eco_violations after the ECO, [llength $new_kinds] of them of a kind beyond the start's."
if {$eco_violations >= $start_violations && [llength $new_kinds] > 0} {
  utl::error FLW 167 "The ECO's route has $eco_violations violations, not fewer than the $start_violations it started from, and [llength $new_kinds] beyond the start's kinds, first: [lindex $new_kinds 0]"
}

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage eco
