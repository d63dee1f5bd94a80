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

# Top chains' scan pins
# The lanes' chains take the low bits, a lane's chains in a row, and the
# top's own chains the rest: inputs on the west edge above and below the
# buses, outputs on the east edge next to them.
set lane_chain_count 0
foreach mterm [$lane getMTerms] {
  if {[string match "scan_in*" [$mterm getName]]} {
    incr lane_chain_count
  }
}
set top_chain_first [expr {8 * $lane_chain_count}]
if {[llength [bus_ports scan_in*]] <= $top_chain_first} {
  utl::error FLW 24 "[llength [bus_ports scan_in*]] scan inputs leave no top chain after the lanes' $top_chain_first."
}
proc top_chain_ports {pattern} {
  global top_chain_first
  set names {}
  foreach name [bus_ports $pattern] {
    if {[regexp {\[(\d+)\]$} $name - bit] && $bit >= $top_chain_first} {
      lappend names $name
    }
  }
  return $names
}

# Scan inputs west, above and below the buses
proc around {names edge span} {
  global die dbu
  set half [expr {([llength $names] + 1) / 2}]
  set gap [expr {round(2.0 * $dbu)}]
  spread [lrange $names 0 [expr {$half - 1}]] $edge M4 [expr {[$die yMin] + $gap}] [expr {[lindex $span 0] - $gap}]
  spread [lrange $names $half end] $edge M4 [expr {[lindex $span 1] + $gap}] [expr {[$die yMax] - $gap}]
}
around [concat [bus_ports scan_en] [top_chain_ports scan_in*]] west $west_span

# Scan outputs east, packed right above and below the buses
# Their port buffers stand in the spine, and pins spread along the whole
# edge left a BUFx2 driving up to 173 um of routed wire. Here they take M4
# and M6 in turn at one M6 pitch a pin, so that pins of one layer stand two
# M6 tracks apart, and start 2 um past the outermost bus pin.
set scan_outputs [top_chain_ports scan_out*]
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

# Lane chains' scan pins beside their lanes
# Each lane chain's scan_in and scan_out pins stand on the die edge beside
# its lane, north for lanes 0 to 3 and south for 4 to 7, on M7 at the x of
# the lane pin that they serve. The links then cross their lane on M7,
# which the lanes leave free, and none runs along the spine, where 230 to
# 290 of them crossed every cut and crowded the completion queue's end.
# The lanes are placed later, at the same column pitch. The M7 tracks
# under the lane drops' straps (a VDD and a VSS strap every pitch) are
# taken out first, so that no link meets a strap's end.
set m7_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]]
lassign [$m7_grid getGridPatternX 0] m7_offset m7_count m7_track_pitch
set strap_reach [expr {round(($m7_strap_width / 2 + 0.1) * $dbu)}]
for {set column 0} {$column < 4} {incr column} {
  set lane_left [expr {[$die xMin] + $margin_x + $column * $column_pitch}]
  for {set strap [expr {$lane_left + round($m7_strap_offset * $dbu)}]} {$strap < $lane_left + [$lane getWidth]} \
      {incr strap [expr {round($m7_strap_pitch * $dbu)}]} {
    foreach center [list $strap [expr {$strap + round(2 * $m7_strap_width * $dbu)}]] {
      set first [expr {int(ceil(double($center - $strap_reach - $m7_offset) / $m7_track_pitch))}]
      set last [expr {int(floor(double($center + $strap_reach - $m7_offset) / $m7_track_pitch))}]
      for {set index $first} {$index <= $last} {incr index} {
        foreach edge {north south} {
          dict set used_tracks "$edge M7 $index" strap
        }
      }
    }
  }
}

for {set number 0} {$number < 8} {incr number} {
  set lane_left [expr {[$die xMin] + $margin_x + ($number % 4) * $column_pitch}]
  set edge [expr {$number < 4 ? "north" : "south"}]
  for {set chain 0} {$chain < $lane_chain_count} {incr chain} {
    set bit [expr {$number * $lane_chain_count + $chain}]
    foreach kind {in out} {
      set box [[$lane findMTerm "scan_$kind\[$chain\]"] getBBox]
      place_on_track "scan_$kind\[$bit\]" $edge M7 [expr {$lane_left + ([$box xMin] + [$box xMax]) / 2}]
    }
  }
}

foreach key [dict keys $used_tracks] {
  if {[dict get $used_tracks $key] eq "strap"} {
    dict unset used_tracks $key
  }
}
utl::info FLW 23 "[check_all_placed] pins placed."

save_stage 2_pins
