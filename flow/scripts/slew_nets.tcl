# Slow signal nets on a routed level
#
# The ECO's electrical repair times a net that it has not changed on the
# placement estimate, which takes each net as its shortest tree. A routed
# net that the router took far round is not seen: on the lane's row-cut
# layout net11021 (a BUFx16f from (135, 26) um to loads at (103, 25) and
# (91, 77) um) was routed down to y = 0.3 um and up to y = 132 um, 64 fF of
# wire, and its far load slewed 0.95 ns at SS against 0.32 ns. Other
# misses were weak drivers on long nets (an INVx1 on 26 fF into a clock
# gate's enable, a BUFx2 on 42 fF).
#
# So the nets are found on the routed extraction, before any repair, at
# slew_net_limit ps at any corner (sign-off's limit is 320 ps; the margin
# covers the difference between the flow's extraction and sign-off's,
# 0.953 against 0.945 ns on net11021):
# - a weak driver (a size below x4) gets a buffer of slew_net_driver_buffer
#   at its own place, which then drives the whole net;
# - otherwise each group of slow loads farther than slew_net_reach um from
#   the driver gets a buffer of slew_net_buffer at its centre, so that the
#   net is routed anew from the driver to that buffer.
# Drivers are not resized here: the timer's replace_cell left the placement
# estimate inconsistent (EST-0104 in the repair that follows) and, with
# buffers beside it, the incremental global route with negative edge
# usage (GRT-0229). Clock nets are left to flow/scripts/clock_leaves.tcl.
# Every changed net loses its wires and is routed again by the ECO.
#
# It does not mend a net that the router takes round: the buffer at the
# far loads moves the slow slew to its own input, since the trunk to it is
# routed round again. On the lane's fourth round net11021's far buffer
# slewed 0.922 ns, sign-off found 53 slow pins against 17, and aes_req_tag
# [11]'s trunk took 323 ps to its new buffer, setup -133.7 ps. So the ECO
# runs it only with ECO_SLEW_NETS at 1; the cause, the router's detours in
# the lane's crowded band, is still open.

set slew_net_limit 305.0
set slew_net_reach 15.0
set slew_net_buffer BUFx4f_ASAP7_75t_L
set slew_net_driver_buffer BUFx6f_ASAP7_75t_L

# Slow pins at the stage's corners: {pin slew} pairs, from the checker's
# own report at a limit tightened to slew_net_limit.
proc slow_pins {} {
  global slew_net_limit
  set_max_transition $slew_net_limit [current_design]
  with_output_to_variable report {report_check_types -max_slew -violators -digits 3}
  set pins {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line - pin limit slew slack]} {
      lappend pins [list $pin $slew]
      continue
    }
    utl::error FLW 172 "Unparsed line in the slew report: $line"
  }
  return $pins
}

# A weak driver: a cell of size x1 to x3 by its name
proc weak_driver {master} {
  expr {[regexp {x([0-9]+)f?_ASAP7_75t_[A-Z]+$} $master - size] && $size < 4}
}

proc mend_slow_nets {} {
  global slew_net_reach slew_net_buffer slew_net_driver_buffer dbu eco_reroute_nets
  set slow [slow_pins]
  # Load pins by net, each pin once (the report can list it at each corner)
  set by_net [dict create]
  set seen [dict create]
  foreach entry $slow {
    lassign $entry name slew
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    set net [$db_pin getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict lappend by_net [$net getName] [list $db_pin $slew]
  }
  set beside 0
  set buffered 0
  dict for {net_name loads} $by_net {
    set net [[ord::get_db_block] findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      utl::warn FLW 173 "Slow net $net_name has no cell driver; left as it is."
      continue
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    lassign [$driver getAvgXY] - dx dy
    if {[weak_driver $master]} {
      incr beside
      insert_buffer -buffer_cell $slew_net_driver_buffer -net $net_name \
        -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
        -buffer_name slew_drive_$beside -net_name slew_drive_net_$beside
      utl::info FLW 174 "Slow net $net_name ([llength $loads] slow loads, worst [format %.0f [lindex [lsort -real -decreasing -index 1 $loads] 0 1]] ps): weak driver [$driver_inst getName] $master, buffer slew_drive_$beside beside it."
      lappend eco_reroute_nets $net
      continue
    }
    # Groups of far slow loads
    set far {}
    set left {}
    foreach entry $loads {
      lassign [[lindex $entry 0] getAvgXY] - x y
      if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $slew_net_reach} {
        lappend far [list [lindex $entry 0] [list $x $y]]
      } else {
        lappend left [lindex $entry 0]
      }
    }
    if {[llength $left]} {
      utl::warn FLW 181 "Slow net $net_name: [llength $left] slow loads within $slew_net_reach um of its driver [$driver_inst getName] ($master) left as they are."
    }
    while {[llength $far]} {
      set seed [lindex $far 0]
      set members {}
      set rest {}
      foreach entry $far {
        set d [expr {(abs([lindex $entry 1 0] - [lindex $seed 1 0]) + abs([lindex $entry 1 1] - [lindex $seed 1 1])) / double($dbu)}]
        if {$d <= $slew_net_reach} {
          lappend members $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set pins {}
      set x 0
      set y 0
      foreach entry $members {
        set iterm [lindex $entry 0]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr x [lindex $entry 1 0]
        incr y [lindex $entry 1 1]
      }
      set n [llength $members]
      incr buffered
      insert_buffer -buffer_cell $slew_net_buffer -net $net_name -load_pins $pins \
        -location [list [expr {double($x) / $n / $dbu}] [expr {double($y) / $n / $dbu}]] \
        -buffer_name slew_eco_$buffered -net_name slew_eco_net_$buffered
      utl::info FLW 175 "Slow net $net_name: $n far slow loads behind buffer slew_eco_$buffered, driver [$driver_inst getName] $master."
    }
    # The driven net keeps its name; its wires go, so that it is routed anew.
    lappend eco_reroute_nets $net
  }
  utl::info FLW 176 "[llength $slow] slow pins on [dict size $by_net] signal nets: $beside buffers beside weak drivers, $buffered buffers at far loads."
}

# Stronger drivers on slow nets
# Most of the lane's slow nets after its sixth round are driven by cells
# too weak for the wire that the router gave them: an INVx1 on 26 fF into
# g_bank[2]'s clock gate enable (399 ps at SS), BUFx2 and BUFx3 repeaters
# on 35 to 42 fF in the logic band (330 to 366 ps), an AO21x1 into a
# channel register (328 ps). Each such driver takes the same function in
# the same Vt at slew_driver_factor times its drive, at least x4, where
# the library has it, by swapping its master in the database, which keeps
# the timer and the router in step (the timer's replace_cell had left the
# placement estimate inconsistent, EST-0104). It runs after setup repair,
# so that hold repair times the faster paths. A net whose slow pins are
# far from a strong driver (a BUFx16f into a scan enable 60 um away) is
# not mended by this. On the lane's seventh round (eco_lane_round7, from
# the sixth) it sized 31 drivers, 41 cells changed and 90 nets were
# rerouted; the router ended at the start's 15, but the flow's extraction
# read setup -50.5 ps at SS and 18 slow pins, worst still 0.943 ns on
# net11021, now among u_ingress's nets. So it is off in the make rules.
set slew_driver_factor 2

proc stronger_master {master} {
  global slew_driver_factor dont_use_cells
  if {![regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master - function size fast vt]} {
    return ""
  }
  set want [expr {max(4, $slew_driver_factor * $size)}]
  set best ""
  set best_size 0
  foreach cell [get_lib_cells */${function}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${function}x(\[0-9\]+)(f?)_ASAP7_75t_${vt}\$" $name - other -]} {
      continue
    }
    set banned 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {$banned || $other <= $size} {
      continue
    }
    # The smallest at or above the wanted size, else the largest there is
    if {$best eq "" || ($other >= $want && ($best_size < $want || $other < $best_size))
        || ($other < $want && $best_size < $want && $other > $best_size)} {
      set best $name
      set best_size $other
    }
  }
  return $best
}

proc size_slow_drivers {} {
  global eco_reroute_nets
  set db [ord::get_db]
  set block [ord::get_db_block]
  set sized 0
  set done {}
  foreach entry [slow_pins] {
    lassign $entry name slew
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL"} {
      continue
    }
    set net [$db_pin getNet]
    if {[$net getSigType] eq "CLOCK" || $net in $done} {
      continue
    }
    lappend done $net
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set old [[$inst getMaster] getName]
    set new [stronger_master $old]
    if {$new eq ""} {
      utl::info FLW 186 [format "Slow net %s (%.0f ps at %s): driver %s %s has no stronger cell; left as it is." \
        [$net getName] $slew $name [$inst getName] $old]
      continue
    }
    $inst swapMaster [$db findMaster $new]
    incr sized
    utl::info FLW 187 [format "Slow net %s (%.0f ps at %s): driver %s from %s to %s." \
      [$net getName] $slew $name [$inst getName] $old $new]
  }
  utl::info FLW 188 "$sized drivers of slow nets sized up."
  return $sized
}
