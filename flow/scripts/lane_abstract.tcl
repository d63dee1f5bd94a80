# Lane abstract for the top

source flow/scripts/settings.tcl
load_stage 4_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [[[ord::get_db] getTech] findLayer M6]

set bloated $pnr_dir/tlsrx_lane_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

# M6 strips
# One strip on each of the two lane tracks between each pair of free
# tracks, so the top sees the free tracks as open. Each strip is a
# minimum-width wire, as the lane's own wires there are: drawn as one 96 nm
# shape over both tracks, it took the kit's wide-metal spacing of 72 nm,
# which a top wire on the free track, 32 nm away, cannot keep, and the
# router left 2,156 such M6 spacing violations over the lanes even with a
# 32 nm design-rule width on the shape. Strips give way to the supply pins,
# which hold both tracks of their pair across the core.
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
      foreach track [list [expr {$free + $pitch}] [expr {$free + 2 * $pitch}]] {
        lappend strips [list $left [expr {$track - $half_width}] $right [expr {$track + $half_width}]]
      }
    }
  }
}

# Obstructions for the top
# The global router takes a block's obstruction as blocking every gcell it
# touches, so the strips would close M6 over the lane, and it takes half of
# the layer above a block's highest obstructed layer as well. The abstract
# therefore blocks M1 to M4 whole and M5 only in a band along the pin edge.
# The rest of M5 and the M6 strips go into a file of shapes that the top
# creates as its own obstructions over each lane, which the router counts
# track by track.
set band [expr {$pin_length + 0.048}]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set input [open $bloated]
set text [read $input]
close $input
if {![regsub {(    LAYER M5 ;\n)     RECT [^\n]*\n} $text [format "\\1     RECT  0 0 %.3f %.3f ;\n" $width $band] text]} {
  utl::error FLW 60 "No M5 obstruction in $bloated."
}
if {![regsub {    LAYER M6 ;\n(     RECT [^\n]*\n)+} $text "" text]} {
  utl::error FLW 62 "No M6 obstruction in $bloated."
}
set output [open $pnr_dir/tlsrx_lane.lef w]
puts -nonewline $output $text
close $output

set output [open $pnr_dir/tlsrx_lane.top_obs w]
puts $output [format "M5 0 %.3f %.3f %.3f" $band $width $height]
foreach strip $strips {
  lassign $strip left bottom right top
  puts $output [format "M6 %.3f %.3f %.3f %.3f" [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
}
close $output
utl::info FLW 61 "[llength $strips] M6 obstruction strips for the top, free tracks open."
