# Top outline from the lane abstract

source flow/scripts/settings.tcl

read_physical_views
read_timing_views
read_verilog $netlist
link_design $design

set db [ord::get_db]
set lane [$db findMaster $lane_master]
if {$lane eq "NULL"} {
  utl::error FLW 70 "No abstract of $lane_master."
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]

# Lane grid
# Columns step by a whole number of M5 pitches, so every copy keeps its
# south-edge pins on the top's M5 tracks. The south row's bottom edge sits
# half an M6 pitch off the M6 grid and the north row's on it, which puts the
# free tracks of mirrored and unmirrored copies alike on the top's tracks.
set m5_pitch 0.048
set column_pitch [expr {ceil(($lane_width + $lane_channel) / $m5_pitch) * $m5_pitch}]
set south_row $edge_margin_y
set north_row [expr {ceil(($south_row + $lane_height + $spine_height) / $m6_pitch) * $m6_pitch}]
if {abs(fmod($south_row + $lane_height, $m6_pitch) - $m6_pitch / 2) > 0.0005} {
  utl::error FLW 71 "South row at $south_row um leaves its free tracks off the M6 grid."
}

# The core is rounded up to whole sites and rows, so it holds every lane.
set core_left $edge_margin_x
set lanes_right [expr {$core_left + 3 * $column_pitch + $lane_width}]
set lanes_top [expr {$north_row + $lane_height}]
set core_right [expr {$core_left + ceil(($lanes_right - $core_left) / $site_width - 1e-6) * $site_width}]
set core_top [expr {$south_row + ceil(($lanes_top - $south_row) / $row_height - 1e-6) * $row_height}]
set die_width [expr {$lanes_right + $edge_margin_x}]
set die_height [expr {$lanes_top + $edge_margin_y}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $south_row $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

utl::info FLW 72 [format "Die %.3f x %.3f um (%.2f:1), lanes %.3f x %.3f um, channels %.3f um, spine %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $lane_width $lane_height \
  [expr {$column_pitch - $lane_width}] [expr {$north_row - $south_row - $lane_height}]]

save_stage 1_floorplan
