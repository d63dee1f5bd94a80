# Lane taps and power grid

source flow/scripts/settings.tcl
load_stage 3_macros

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Taps and row cuts around the SRAMs
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M5 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 \
  -pitch $m5_strap_pitch -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply rails
# The SRAMs' rails are horizontal M4 pins, reached by the core's M5 straps
# where they cross the macros.
define_pdn_grid -macro -cells $sram_master -name sram -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M6 straps and supply pins
# The straps are single-track wires, VDD and VSS on the two tracks between
# a pair of free tracks. pdngen cannot make them, because it keeps a via's
# enclosure inside the crossing and a one-track strap leaves no room for the
# M5 end enclosure. They are drawn here with two VIA56 cuts 58 nm apart at
# each M5 crossing, which meets the deck's V5 width, spacing and enclosure.
set m6 [$tech findLayer M6]
set m5 [$tech findLayer M5]
set via [$tech findVia VIA56]
set half_width [expr {[$m6 getWidth] / 2}]
set pitch [expr {round($m6_pitch * $dbu)}]
set period [expr {$m6_free_period * $pitch}]
set first_track [expr {round($m6_offset * $dbu)}]
set strap_step [expr {round($m6_strap_pitch * $dbu)}]
set cut_offset [expr {round(0.029 * $dbu)}]

# Span of the M5 straps
# pdngen ends each net's M5 straps at its last rail, so the VDD straps start
# above the lowest VSS rail. The M6 pairs are kept inside the span of both
# nets, because a pin strap that no VIA56 reaches makes check_power_grid
# report the whole lower grid as unconnected.
set m5_low [$core yMin]
set m5_high [$core yMax]
foreach net_name {VDD VSS} {
  set low [$core yMax]
  set high [$core yMin]
  foreach box [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m5} {
      continue
    }
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  set m5_low [expr {max($m5_low, $low)}]
  set m5_high [expr {min($m5_high, $high)}]
}

set y [expr {$first_track + int(ceil(double($m5_low + $half_width - $first_track - $pitch) / $period)) * $period + $pitch}]
set straps 0
while {$y + $pitch + $half_width <= $m5_high} {
  foreach net_name {VDD VSS} track [list $y [expr {$y + $pitch}]] {
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    odb::dbSBox_create $wire $m6 [$core xMin] [expr {$track - $half_width}] \
      [$core xMax] [expr {$track + $half_width}] STRIPE
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
      set term [odb::dbBTerm_create $net $net_name]
      $term setSigType [$net getSigType]
      $term setIoType INOUT
      $term setSpecial
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $m6 [$core xMin] [expr {$track - $half_width}] \
      [$core xMax] [expr {$track + $half_width}]
    $pin setPlacementStatus FIRM
    set crossings 0
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} {
        continue
      }
      if {[$box yMin] > $track - $half_width || [$box yMax] < $track + $half_width} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      odb::dbSBox_create $wire $via [expr {$x - $cut_offset}] $track STRIPE
      odb::dbSBox_create $wire $via [expr {$x + $cut_offset}] $track STRIPE
      incr crossings
    }
    if {$crossings == 0} {
      utl::error FLW 42 "$net_name M6 strap at [expr {double($track) / $dbu}] um reaches no M5 strap."
    }
  }
  incr straps
  incr y $strap_step
}
utl::info FLW 40 "$straps pairs of M6 straps, [expr {$m6_strap_pitch}] um apart."

# Free M6 tracks
# The blockages go in after pdngen, which stopped with PDN-0179 when they
# were already in place.
set track $first_track
set free_tracks 0
while {$track + $half_width <= [$die yMax]} {
  odb::dbObstruction_create $block $m6 [$die xMin] [expr {$track - $half_width}] \
    [$die xMax] [expr {$track + $half_width}]
  incr free_tracks
  incr track $period
}
utl::info FLW 41 "$free_tracks M6 tracks kept free."

save_stage 4_pdn
