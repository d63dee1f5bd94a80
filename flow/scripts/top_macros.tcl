# Lanes in two rows along the spine

source flow/scripts/settings.tcl
load_stage 2_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin_x [expr {round($edge_margin_x * $dbu)}]
set margin_y [expr {round($edge_margin_y * $dbu)}]

# Lanes by number
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} {
    continue
  }
  if {![regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] - number]} {
    utl::error FLW 80 "No lane number in [$inst getName]."
  }
  lappend lanes [list $number $inst]
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] != 8} {
  utl::error FLW 81 "Expected 8 lanes, found [llength $lanes]."
}

# Rows and columns
# Lanes 0 to 3 form the north row and 4 to 7 the south row, west to east.
# The south row is mirrored about the x axis, so both rows face their pins
# to the spine. The rows are placed from the die's edge margins, because
# the core's top edge is cut back to the last whole row.
set lane [[lindex $lanes 0 1] getMaster]
set column_pitch [expr {([$die dx] - 2 * $margin_x - [$lane getWidth]) / 3}]
foreach entry $lanes {
  lassign $entry number inst
  set column [expr {$number % 4}]
  set x [expr {[$die xMin] + $margin_x + $column * $column_pitch}]
  if {$number < 4} {
    set y [expr {[$die yMax] - $margin_y - [$lane getHeight]}]
    set orientation R0
  } else {
    set y [expr {[$die yMin] + $margin_y}]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  $inst setPlacementStatus LOCKED
  utl::info FLW 82 [format "Lane %d at (%.3f %.3f) %s" $number \
    [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}] $orientation]
}

save_stage 3_macros
