# Lane partition: placement parameters

set design tlsrx_lane
set netlist build/tlsrx_lane/synth/1_synth.v
set sdc_file constraints/tlsrx_lane.sdc
set extra_lefs {}
set extra_libs {}

# Outline
set utilization 0.53
set aspect_ratio 2.0
set core_margin 1.08

# Staging SRAMs
# Each pair faces its pins into a shared channel for both banks' registers.
set sram_channel 12.0
set channel_density 65
set macro_halo 1.0
set mouth_width 4.0
set mouth_depth 6.0

# Pins
set pin_layer M5
set pin_length 0.192

# Power grid
set m5_strap_width 0.12
set m5_strap_pitch 2.16
set m6_strap_pitch 4.608

# Placement
set place_density 0.62
set place_routability 1
set max_routing_layer M6

# Cells off the rows
# Electrical repair after global route buffers the long nets that run down
# the gaps between SRAM pairs from the north edge, and puts some of those
# buffers on the core's north edge, outside every row, where the nearest
# row lies beyond the legaliser's reach (DPL-0036: wire9725 and, with the
# rows cut under the SRAM pin edges, wire9743 and u_staging/wire9824, each
# at y = 131.76 um, the core's top). Global placement also leaves some
# cells over the SRAMs. Ahead of every legalisation, each placed cell that
# is not on a row, or that overlaps an SRAM, goes to the nearest spot on a
# row that is clear of every SRAM and its halo; the legaliser then finds
# its site there.
proc move_cells_to_rows {} {
  global macro_halo
  set block [ord::get_db_block]
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set bodies {}
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend bodies [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend srams [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set rows_at [dict create]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set moved 0
  set stuck {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set cx0 [$box xMin]
    set cy0 [$box yMin]
    set width [expr {[$box xMax] - $cx0}]
    set height [expr {[$box yMax] - $cy0}]
    set on_row 0
    if {[dict exists $rows_at $cy0]} {
      foreach span [dict get $rows_at $cy0] {
        if {$cx0 >= [lindex $span 0] && $cx0 + $width <= [lindex $span 1]} {
          set on_row 1
          break
        }
      }
    }
    set over 0
    foreach body $bodies {
      lassign $body x0 y0 x1 y1
      if {$cx0 + $width > $x0 && $cx0 < $x1 && $cy0 + $height > $y0 && $cy0 < $y1} {
        set over 1
        break
      }
    }
    if {$on_row && !$over} {
      continue
    }
    set best {}
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1
      if {$rx1 - $rx0 < $width} {
        continue
      }
      set x [expr {min(max($cx0, $rx0), $rx1 - $width)}]
      set y $ry0
      set distance [expr {abs($x - $cx0) + abs($y - $cy0)}]
      if {$best ne "" && $distance >= [lindex $best 0]} {
        continue
      }
      set clear 1
      foreach sram $srams {
        lassign $sram sx0 sy0 sx1 sy1
        if {$x + $width > $sx0 && $x < $sx1 && $y + $height > $sy0 && $y < $sy1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best [list $distance $x $y]
      }
    }
    if {$best eq ""} {
      lappend stuck [$inst getName]
      continue
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
  }
  if {$moved > 0} {
    utl::info FLW 246 "$moved cells moved onto rows clear of the SRAMs ahead of legalisation."
  }
  if {[llength $stuck] > 0} {
    utl::warn FLW 247 "[llength $stuck] cells off the rows with no clear row spot: [lrange $stuck 0 9]"
  }
}

if {[info commands tlsrx_builtin_detailed_placement] eq ""} {
  rename detailed_placement tlsrx_builtin_detailed_placement
  proc detailed_placement {args} {
    move_cells_to_rows
    tlsrx_builtin_detailed_placement {*}$args
  }
}
