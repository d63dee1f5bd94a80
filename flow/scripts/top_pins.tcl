# Top pins

source flow/scripts/settings.tcl
source flow/scripts/pins.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lane [[ord::get_db] findMaster $lane_master]
set margin_x [expr {round($edge_margin_x * $dbu)}]
set margin_y [expr {round($edge_margin_y * $dbu)}]

# Spine and the channel between lanes 1 and 2
set spine_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set column_pitch [expr {([$die dx] - 2 * $margin_x - [$lane getWidth]) / 3}]
set channel_middle [expr {[$die xMin] + $margin_x + $column_pitch + ([$lane getWidth] + $column_pitch) / 2}]

# Interfaces centred on the spine
# The buses alternate between M4 and M6 so that they fit the spine's height.
# The smaller interface of each edge sits in the middle of the larger one,
# so that both are centred.
proc centred {names edge} {
  global spine_middle dbu
  set span [expr {[llength $names] * round(0.056 * $dbu)}]
  set low [expr {$spine_middle - $span / 2}]
  set high [expr {$spine_middle + $span / 2}]
  spread $names $edge {M4 M6} $low $high
  list $low $high
}
proc nested {outer inner} {
  set half [expr {[llength $outer] / 2}]
  concat [lrange $outer 0 [expr {$half - 1}]] $inner [lrange $outer $half end]
}
set west_span [centred [nested [bus_ports rx_*] [concat [bus_ports axil_*] [bus_ports ctrl_rst_n]]] west]
set east_span [centred [nested [bus_ports wr_*] [bus_ports cpl_*]] east]

# Clocks and reset on the north edge at the channel
set half_gap [expr {round(1.0 * $dbu)}]
spread {ctrl_clk clk rst_n} north M5 [expr {$channel_middle - $half_gap}] [expr {$channel_middle + $half_gap}]

# Scan inputs west, above and below the buses
proc around {names edge span} {
  global die dbu
  set half [expr {([llength $names] + 1) / 2}]
  set gap [expr {round(2.0 * $dbu)}]
  spread [lrange $names 0 [expr {$half - 1}]] $edge M4 [expr {[$die yMin] + $gap}] [expr {[lindex $span 0] - $gap}]
  spread [lrange $names $half end] $edge M4 [expr {[lindex $span 1] + $gap}] [expr {[$die yMax] - $gap}]
}
around [concat [bus_ports scan_en] [bus_ports scan_in*]] west $west_span

# Scan outputs east, packed right above and below the buses
# Their port buffers stand in the spine, and pins spread along the whole
# edge left a BUFx2 driving up to 173 um of routed wire. Here they take M4
# and M6 in turn at one M6 pitch a pin, so that pins of one layer stand two
# M6 tracks apart, and start 2 um past the outermost bus pin.
set scan_outputs [bus_ports scan_out*]
set half [expr {([llength $scan_outputs] + 1) / 2}]
set pitch [expr {round($m6_pitch * $dbu)}]
set gap [expr {round(2.0 * $dbu)}]
set bus_low {}
set bus_high {}
foreach name [concat [bus_ports wr_*] [bus_ports cpl_*]] {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  if {$bus_low eq {} || [$box yMin] < $bus_low} {
    set bus_low [$box yMin]
  }
  if {$bus_high eq {} || [$box yMax] > $bus_high} {
    set bus_high [$box yMax]
  }
}
spread [lrange $scan_outputs 0 [expr {$half - 1}]] east {M4 M6} \
  [expr {$bus_low - $gap - $half * $pitch}] [expr {$bus_low - $gap}]
spread [lrange $scan_outputs $half end] east {M4 M6} \
  [expr {$bus_high + $gap}] [expr {$bus_high + $gap + ([llength $scan_outputs] - $half) * $pitch}]

utl::info FLW 23 "[check_all_placed] pins placed."

save_stage 2_pins
