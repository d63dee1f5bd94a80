# Lane abstract for the top

source flow/scripts/settings.tcl
load_stage 4_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [[[ord::get_db] getTech] findLayer M6]

set bloated $pnr_dir/tlsrx_lane_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

# M6 obstruction
# The bloated abstract covers all of M6. We replace that with one strip over
# the two lane tracks between each pair of free tracks, so the top sees the
# free tracks as open. Strips give way to the supply pins, which hold both
# tracks of their pair across the core.
set supply_boxes {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set pitch [expr {round($m6_pitch * $dbu)}]
set period [expr {$m6_free_period * $pitch}]
set half_width [expr {[$m6 getWidth] / 2}]
set spacing [$m6 getSpacing]
set strips {}
for {set free [expr {round($m6_offset * $dbu)}]} {$free + $period <= [$die yMax]} {incr free $period} {
  set bottom [expr {$free + $pitch - $half_width}]
  set top [expr {$free + 2 * $pitch + $half_width}]
  set pieces [list [list [$die xMin] [$die xMax]]]
  foreach box $supply_boxes {
    lassign $box x1 y1 x2 y2
    if {$y1 < $top && $y2 > $bottom} {
      set pieces [list [list [$die xMin] [expr {$x1 - $spacing}]] [list [expr {$x2 + $spacing}] [$die xMax]]]
    }
  }
  foreach piece $pieces {
    lassign $piece left right
    if {$right > $left} {
      lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
        [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
    }
  }
}

set input [open $bloated]
set text [read $input]
close $input
if {![regsub {(    LAYER M6 ;\n)     RECT [^\n]*\n} $text "\\1[join $strips \n]\n" text]} {
  utl::error FLW 60 "No M6 obstruction in $bloated."
}
set output [open $pnr_dir/tlsrx_lane.lef w]
puts -nonewline $output $text
close $output
utl::info FLW 61 "[llength $strips] M6 obstruction strips, free tracks open."
