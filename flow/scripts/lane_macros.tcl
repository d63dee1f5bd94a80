# Staging SRAMs in a row along the north edge

source flow/scripts/settings.tcl
load_stage 2_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAMs in bank order
# Bank numbers are read from the instance names (g_bank[3] and the like),
# so the order follows the RTL and not the netlist order.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {\[(\d+)\\?\]} [$inst getName] - bank]} {
    utl::error FLW 30 "No bank number in [$inst getName]."
  }
  lappend banks [list $bank $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
  utl::error FLW 31 "Expected 8 staging SRAMs, found [llength $banks]."
}

# Pairs
# Pair p holds banks p and p + 4, the two words between which every drain
# read selects, so the select can sit at the channel's mouth and only one
# word a pair leaves the channel. Bank p is mirrored to face its pins east
# into the channel and bank p + 4 faces west. The outer pairs sit on the
# core's west and east edges, and the two gaps between pairs are equal.
set sram [[lindex $banks 0 1] getMaster]
set sram_width [$sram getWidth]
set sram_height [$sram getHeight]
set channel [expr {round($sram_channel * $dbu)}]
set pair_width [expr {2 * $sram_width + $channel}]
set site [expr {round($site_width * $dbu)}]
set gap [expr {([$core dx] - 4 * $pair_width) / 3 / $site * $site}]
set y [expr {[$core yMax] - $sram_height}]
set halo [expr {round($macro_halo * $dbu)}]

for {set pair 0} {$pair < 4} {incr pair} {
  set west [lindex $banks $pair 1]
  set east [lindex $banks [expr {$pair + 4}] 1]
  set x [expr {[$core xMin] + $pair * ($pair_width + $gap)}]
  if {$pair == 3} {
    set x [expr {[$core xMax] - $pair_width}]
  }
  place_macro -macro_name [$west getName] -orientation MY -exact \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  place_macro -macro_name [$east getName] -orientation R0 -exact \
    -location [list [expr {double($x + $sram_width + $channel) / $dbu}] [expr {double($y) / $dbu}]]
}

# Gaps between pairs
# Rows are removed between the backs of neighbouring pairs. A cell there
# could only reach the channels across an SRAM, where M6 is the one free
# horizontal layer, and global routing overflowed over the middle SRAMs.
for {set pair 0} {$pair < 3} {incr pair} {
  set left [expr {[$core xMin] + $pair * ($pair_width + $gap) + $pair_width}]
  set right [expr {[$core xMin] + ($pair + 1) * ($pair_width + $gap)}]
  if {$pair == 2} {
    set right [expr {[$core xMax] - $pair_width}]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y - $halo || [$box xMin] >= $right || [$box xMax] <= $left} {
      continue
    }
    set row_site [$row getSite]
    set orient [$row getOrient]
    set name [$row getName]
    set row_left [$box xMin]
    set row_right [$box xMax]
    odb::dbRow_destroy $row
    set sites [expr {($left - $row_left) / $site}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_west $row_site $row_left [$box yMin] $orient HORIZONTAL $sites $site
    }
    set start [expr {$row_left + (($right - $row_left + $site - 1) / $site) * $site}]
    set sites [expr {($row_right - $start) / $site}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_east $row_site $start [$box yMin] $orient HORIZONTAL $sites $site
    }
  }
}

# Channel density
# The placer drew the write buffer's and ingress copy's registers and the
# banks' write-data selects into the middle pairs' channels, up to two
# thirds full, and the detailed router could not reach the banks' pins
# there. A partial blockage holds each channel to a share of its sites.
for {set pair 0} {$pair < 4} {incr pair} {
  set west [lindex $banks $pair 1]
  set left [[$west getBBox] xMax]
  set blockage [odb::dbBlockage_create $block $left $y [expr {$left + $channel}] [$core yMax]]
  $blockage setMaxDensity $channel_density
}

# Channel mouths
# Every net between a channel and the logic band passes below the SRAMs'
# lower edge. Pair 1's mouth carries about 550 of them, and the router kept
# its last violations in the corner under bank 5's pin edge, where that
# bank's read data comes down between the placed cells. The rows are cut
# out of the corner under each pin edge, so that no later step places a
# cell there. A placement blockage would not do, because the taps that
# follow are placed inside it and then fail the placement check.
proc cut_rows {left right bottom top} {
  global block site
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMin] >= $top || [$box xMin] >= $right || [$box xMax] <= $left} {
      continue
    }
    set row_site [$row getSite]
    set orient [$row getOrient]
    set name [$row getName]
    set row_left [$box xMin]
    set row_right [$box xMax]
    odb::dbRow_destroy $row
    set sites [expr {($left - $row_left) / $site}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_west $row_site $row_left [$box yMin] $orient HORIZONTAL $sites $site
    }
    set start [expr {$row_left + (($right - $row_left + $site - 1) / $site) * $site}]
    set sites [expr {($row_right - $start) / $site}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_east $row_site $start [$box yMin] $orient HORIZONTAL $sites $site
    }
  }
}

set mouth_x [expr {round($mouth_width * $dbu)}]
set mouth_y [expr {round($mouth_depth * $dbu)}]
for {set pair 0} {$pair < 4} {incr pair} {
  set left [[[lindex $banks $pair 1] getBBox] xMax]
  set right [[[lindex $banks [expr {$pair + 4}] 1] getBBox] xMin]
  cut_rows $left [expr {$left + $mouth_x}] [expr {$y - $mouth_y}] $y
  cut_rows [expr {$right - $mouth_x}] $right [expr {$y - $mouth_y}] $y
}

foreach entry $banks {
  set inst [lindex $entry 1]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  utl::info FLW 32 [format "Bank %d %s at (%.3f %.3f) %s" [lindex $entry 0] [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
utl::info FLW 33 [format "Channels %.3f um at most %.0f%% filled, gaps between pairs %.3f um kept free of cells" \
  [expr {double($channel) / $dbu}] $channel_density [expr {double($gap) / $dbu}]]
utl::info FLW 34 [format "Rows cut from corners of %.1f x %.1f um under each pin edge" $mouth_width $mouth_depth]

save_stage 3_macros
