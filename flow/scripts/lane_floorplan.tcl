# Lane outline, rows and tracks

source flow/scripts/settings.tcl

read_physical_views
read_timing_views
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
# Flops are counted at the size of their scan twin, because the swap comes
# after the outline is fixed.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set twin [$db findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
  if {$twin ne "NULL" && $twin ne $master} {
    set master $twin
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
utl::info FLW 10 [format "Cells %.0f um2 (%d flops at scan size), macros %.0f um2" $cell_area $flop_count $macro_area]

# Core size
# Rows are counted so that the core's top edge lands on the M4 track grid,
# where the SRAMs' pins must sit when they are flush with it.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set sites [expr {int(round($core_width / $site_width))}]
set rows [expr {int(round($core_area / $core_width / $row_height))}]
while {(round(($core_margin + $rows * $row_height) * 1000) % 48) != 0} {
  incr rows
}
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

set sram [$db findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set pair_width [expr {2 * $sram_width + $sram_channel}]
if {$core_width < 4 * $pair_width + 3 * 10.0} {
  utl::error FLW 11 "Core width $core_width um leaves less than 10 um between the SRAM pairs."
}
if {$core_height < $sram_height + 20.0} {
  utl::error FLW 12 "Core height $core_height um leaves a logic band under 20 um."
}

# Die outline
# The height is a whole number of free-track periods, so that every copy,
# mirrored or not, keeps its free tracks on the top's M6 grid.
set period [expr {$m6_free_period * $m6_pitch}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / $period) * $period}]
set core_top [expr {$core_margin + $core_height}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl

utl::info FLW 13 [format "Die %.3f x %.3f um, core %.3f x %.3f um, %d rows, planned utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_stage 1_floorplan
