# Top level: placement parameters

set design tlsrx_top
set netlist build/tlsrx_top/synth/1_synth.v
set sdc_file constraints/tlsrx_top.sdc
set extra_lefs {build/tlsrx_lane/pnr/tlsrx_lane.lef}
set lane_obstructions build/tlsrx_lane/pnr/tlsrx_lane.top_obs
set extra_libs {}

# Outline
# Lanes stand in two rows along the spine, the south row mirrored. The edge
# margins hold the pin escapes and are kept free of rows.
set lane_master tlsrx_lane
set lane_channel 10.8
set edge_margin_x 5.184
set edge_margin_y 4.32
set macro_halo 1.0
# The spine's first and last rows keep the rows of a 1 um halo, but the
# grid takes a 0.9 um halo above and below the lanes. pdngen keeps its M5
# straps one spacing (0.072 um) off a halo, so with 1 um they stopped short
# of the VSS rail at the spine's edge rows, which only the channels then
# joined, 260 um apart: sign-off read a 21% VSS drop along that rail.
set macro_halo_y 0.9

# Spine
# Every horizontal top net runs in the spine, and 1,600 to 1,650 nets cross
# each vertical cut at the completion queue: the drain line bus, the queue's
# own nets and the lanes' scan links to the east edge. A 45 um spine kept 50
# overflow after 30 rounds of global routing (2 h), a 46.5 um spine reached
# none after 13 rounds, and a 48 um spine after 11 (12 minutes).
set spine_height 48.0

# Pins
set pin_length 0.192

# Power grid
set m7_strap_width 0.544
# The lane drops take 26 VSS and VDD straps a lane, all inside the lane's
# M6 pins (257.04 um). At a 10.24 um pitch the last VDD drop fell 0.7 um
# past the pins' east end, so the last 9.3 um of every VDD strap hung off
# the drop before it through 32 nm of M6.
set m7_strap_pitch 10.176
set m7_strap_offset 1.852
set m8_strap_width 1.6
set m8_strap_pitch 12.8
set m9_strap_width 1.6
set m9_strap_pitch 12.8

# Placement
set place_density 0.62

# Routability-driven placement counts every tile over a lane as congested,
# because the lane's abstract blocks M1 to M6 but for its free M6 tracks.
# With 83% of tiles overflowed it kept inflating cells until it diverged
# (GPL-0305), so the top is placed for timing alone and its congestion is
# judged by the global route of the placed report.
set place_routability 0
set max_routing_layer M7

# Cells over a lane
# Electrical repair buffers a long net at even spacing, so a net that
# crosses a lane can get a buffer over it, out of the legaliser's reach
# (DPL-0036 on one buffer 14 um inside a lane). Before each legalisation at
# the top, such cells move straight to the lane's edge on the spine's side.
# The nearest edge could be a channel's, and since every horizontal net
# runs in the spine, a cell in a channel takes its nets down the channel
# and back.
proc move_cells_off_lanes {} {
  global lane_master macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $dbu)}]
  set core [$block getCoreArea]
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
      set box [$inst getBBox]
      lappend lanes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach lane $lanes {
      lassign $lane x0 y0 x1 y1
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
        continue
      }
      set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $width)}]
      if {$y1 < $core_middle} {
        set y $y1
      } else {
        set y [expr {$y0 - $height}]
      }
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  if {$moved > 0} {
    utl::info FLW 240 "$moved cells moved off the lanes to the spine ahead of legalisation."
  }
}

if {[info commands tlsrx_builtin_detailed_placement] eq ""} {
  rename detailed_placement tlsrx_builtin_detailed_placement
  proc detailed_placement {args} {
    move_cells_off_lanes
    tlsrx_builtin_detailed_placement {*}$args
  }
}

# Electrical repair
# Every repair of the top works to a wire length limit and may size the
# scan flops. On the pins that sign-off found over the slew limit, its slew
# read a median 1.41 times the global-route estimate, so nets that every
# repair had passed missed on long hops and behind SDFHx1 outputs. The
# limit is under the 151 um below which repair warns of added wire delay
# (RSZ-0065), because the routed wire runs longer than the estimate.
# There is no fanout limit. With set_max_fanout 32, repair split the
# receive buffer's read pointer, which selects its read data, into chains
# of eight BUFx2, and setup at the tree stage before its repair fell from
# -115.0 to -218.5 ps.
set max_wire_length 120
set sizable_scan_flops {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}

proc allow_scan_flop_sizing {} {
  global sizable_scan_flops
  unset_dont_use $sizable_scan_flops
}

# Placement stages shared with the lane
# global_place.tcl and resize.tcl are the lane's scripts too, and the lane's
# stage keys hash them, so the top's own steps in those stages are added
# here. The route stages take the plain repair_design back (see the top's
# route settings) and give their limits themselves.
if {[info commands tlsrx_builtin_repair_design] eq ""} {
  rename repair_design tlsrx_builtin_repair_design
  proc repair_design {args} {
    global max_wire_length
    allow_scan_flop_sizing
    tlsrx_builtin_repair_design -max_wire_length $max_wire_length {*}$args
  }
}

# Lane scan links to the east end
# Global placement's script moves each scan_out stage register to the
# spine's east end after the placer has buffered its link from the lane's
# scan_out pin for where the register stood, often over a lane or down a
# channel. Those buffers are removed, so that the resize stage buffers the
# link along the spine.
proc lane_scan_link_buffers {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![regexp {^scan_out_stage} [$inst getName]]} {
      continue
    }
    set link {}
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
        break
      }
      if {![string match BUF* [[$driver getMaster] getName]]} {
        set link {}
        break
      }
      lappend link [$driver getName]
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "NULL" && [[$driver getMaster] isBlock]} {
      lappend names {*}$link
    }
  }
  return $names
}

# Completion events westward
# The completion queue at the spine's east end sends each accepted
# completion to the counters at the west end through one register in each
# column's ingress stage. Those registers have no other loads, so the placer
# drew all four to the counters and left one hop of 750 um from the queue's
# output register (third pass: cpl_data[50] into event_verdict[2], 764 ps of
# data path, the worst setup path). They are held at their column's middle
# on the spine during global placement, so that each hop is one column
# pitch and the cells between them are placed along the way, and are freed
# for legalisation afterwards. They stand four rows under the trunk, whose
# quarter buffers the tree stage puts at the same column middles.
set event_register_pattern {^gen_column\\\[([0-3])\\\]\.u_ingress\.event_(valid|verdict|streamed)_out}

proc anchor_event_registers {} {
  global event_register_pattern lane_master
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
      set box [$inst getBBox]
      dict set columns [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set middles [lsort -integer [dict keys $columns]]
  set spine_rows {}
  foreach row [$block getRows] {
    if {[[$row getBBox] dx] > 0.9 * [$core dx]} {
      lappend spine_rows $row
    }
  }
  if {[llength $middles] != 4 || [llength $spine_rows] == 0} {
    utl::error FLW 243 "Event registers: [llength $middles] lane columns and [llength $spine_rows] spine rows found."
  }
  set spine_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $spine_rows]
  set row [lindex $spine_rows [expr {[llength $spine_rows] / 2 - 4}]]
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set anchored {}
  set placed [dict create]
  foreach inst [$block getInsts] {
    if {![regexp $event_register_pattern [$inst getName] - column]} {
      continue
    }
    dict incr placed $column
    set offset [dict get $placed $column]
    set x [expr {[lindex $middles $column] + ($offset - 3) * 4 * [[$inst getMaster] getWidth]}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
    $inst setLocation $x [$row_box yMin]
    $inst setOrient [$row getOrient]
    $inst setPlacementStatus LOCKED
    lappend anchored $inst
  }
  if {[dict size $placed] != 4} {
    utl::error FLW 244 "Event registers found in [dict size $placed] of 4 columns."
  }
  utl::info FLW 245 "[llength $anchored] event registers held at their columns' middles during global placement."
  return $anchored
}

# Spine density
# The completion queue, the write manager and the third drain column share
# the spine's east end. On the third pass its 100 um bins from x = 800 um
# held 1,939, 1,907 and 1,397 um2 of cells against 269 to 554 um2 in the
# middle bins, and the router left 1,474 of its 1,535 violations that were
# not against the lanes' strips east of x = 800 um. On the fourth pass the
# bin from 800 um held 2,173 um2 once placed and 2,520 um2 after global
# route, and the router's first iteration left 170,842 violations, M2 and
# M4 shorts and end-of-line keep-outs four to six times the third pass's.
# During global placement a partial blockage now holds the spine from
# spine_density_from of the core's width to its east end to spine_density
# percent, and global placement's script removes it afterwards, as it does
# all partial blockages. Held east of 72% of the width to 50%, the cells
# piled up west of it (1,943 um2 at 700 to 800 um); the whole spine held
# to 70% gave 1,347, 1,597, 1,205 and 1,289 um2 in the bins from 700 um,
# and the router's first iteration on that placement's global route,
# without the repair after it, left 57,543 violations in 28 minutes
# (probe_top_spine_density). Placement slack went from +23.0 to -39.2 ps.
set spine_density_from 0.0
set spine_density 70

proc hold_spine_density {} {
  global spine_density_from spine_density
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set low {}
  set high {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] > 0.9 * [$core dx]} {
      if {$low eq {} || [$box yMin] < $low} {
        set low [$box yMin]
      }
      if {$high eq {} || [$box yMax] > $high} {
        set high [$box yMax]
      }
    }
  }
  if {$low eq {}} {
    utl::error FLW 248 "No spine rows for the spine's density blockage."
  }
  set west [expr {[$core xMin] + round($spine_density_from * [$core dx])}]
  set blockage [odb::dbBlockage_create $block $west $low [$core xMax] $high]
  $blockage setMaxDensity $spine_density
  utl::info FLW 249 [format "Spine east of x = %.1f um held to %d%% during global placement." \
    [expr {double($west) / [$block getDbUnitsPerMicron]}] $spine_density]
}

# remove_buffers takes every buffer of the design when its list is empty or
# matches nothing, so the names are checked before the call. Its own count
# (RSZ-0026) also takes in the placer's removals, so FLW-0242 gives the
# number removed here.
if {[info commands tlsrx_builtin_global_placement] eq ""} {
  rename global_placement tlsrx_builtin_global_placement
  proc global_placement {args} {
    set anchored [anchor_event_registers]
    hold_spine_density
    tlsrx_builtin_global_placement {*}$args
    foreach inst $anchored {
      $inst setPlacementStatus PLACED
    }
    set names [lane_scan_link_buffers]
    set buffers [get_cells -quiet $names]
    if {[llength $names] == 0 || [llength $buffers] != [llength $names]} {
      utl::warn FLW 241 "[llength $buffers] of [llength $names] lane scan link buffers found, none removed."
      return
    }
    remove_buffers {*}$names
    utl::info FLW 242 "[llength $names] placer buffers removed from the lanes' scan_out links."
  }
}

# Scan port paths
# Each lane chain has a register next to its scan_in pin and one next to its
# scan_out pin. The lanes have no timing view during global placement, so
# the placer sees only the short port side of those registers and leaves
# them anywhere along the spine. Every cell between a scan pin and its
# register (port buffer, inverter, register) moves to the spine row nearest
# the pin, at the pin's x for the lanes' pins on the north and south edges
# and at the spine's end for the top chains' pins on the west and east
# edges, and detailed placement legalizes them. Moving the register alone
# left its inverter and buffer behind.
proc scan_port_path {term} {
  set cells {}
  set net [$term getNet]
  set seen 0
  while {$net ne "NULL" && $seen < 6} {
    incr seen
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lsearch -exact $cells $inst] >= 0} {
        continue
      }
      if {[$term getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        lappend next $inst
      }
      if {[$term getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        lappend next $inst
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    lappend cells $inst
    if {[regexp {^scan_(in|out)_stage} [$inst getName]]} {
      return $cells
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      set wanted [expr {[$term getIoType] eq "INPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
      if {$wanted && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

proc place_scan_port_paths {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set spine_low {}
  set spine_high {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] > 0.9 * [$core dx]} {
      if {$spine_low eq {} || [$box yMin] < $spine_low} {
        set spine_low [$box yMin]
      }
      if {$spine_high eq {} || [$box yMax] > $spine_high} {
        set spine_high [$box yMax]
      }
    }
  }

  set moved 0
  if {$spine_low ne {}} {
    foreach term [$block getBTerms] {
      if {![regexp {^scan_(in|out)\[} [$term getName]]} {
        continue
      }
      set cells [scan_port_path $term]
      if {$cells eq {}} {
        continue
      }
      set pin_box [[lindex [$term getBPins] 0] getBBox]
      set y [expr {min(max([$pin_box yMin], $spine_low), $spine_high - round(0.27 * $dbu))}]
      if {[$pin_box yMin] > [$core yMax] || [$pin_box yMax] < [$core yMin]} {
        set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - round(4.0 * $dbu))}]
      } elseif {[$pin_box xMin] < [$core xMin] + [$core dx] / 2} {
        set x [expr {[$core xMin] + round(2.0 * $dbu)}]
      } else {
        set x [expr {[$core xMax] - round(4.0 * $dbu)}]
      }
      foreach inst $cells {
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  utl::info FLW 60 "$moved cells of scan port paths moved to the spine next to their pins."
}
