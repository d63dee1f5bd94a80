# Top repair on global-route parasitics
# Repair here is bounded, since on global-route parasitics it is slow at
# the top: in one stage with the route, setup repair alone ran for more
# than an hour. The tree stage has already repaired setup and hold on
# placement parasitics.

source flow/scripts/route_settings.tcl
load_corners 11_route
read_routed_timing
set_dont_use $dont_use_cells
allow_scan_flop_sizing
foreach {layer adjustment} $top_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc overflow_left {file} {
  set overflow 0
  if {[file exists $file]} {
    set input [open $file]
    foreach {- count} [regexp -all -inline {overflow:(\d+)} [read $input]] {
      incr overflow $count
    }
    close $input
  }
  utl::info FLW 232 "[file tail $file]: overflow $overflow"
  if {$overflow > 0} {
    save_stage 11_groute_congested
    utl::error FLW 233 "Global route left overflow after repair, see $file."
  }
}

estimate_parasitics -global_routing
report_corner_slack "Global route, before repair"

# Clock arrivals on global-route parasitics, against the tree stage's
# figures on placement parasitics (FLW-0211 and FLW-0212 there)
proc report_clock_arrivals {stage} {
  global block
  foreach clock {clk ctrl_clk} {
    set arrivals [register_arrivals $clock]
    utl::info FLW 234 [format "%s: %s register clock arrival at the slow corner: min %.1f, mean %.1f, max %.1f ps" \
      $stage $clock [lindex $arrivals 0] [mean $arrivals] [lindex $arrivals end]]
  }
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend arrivals [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  utl::info FLW 235 [format "%s: lane clk pins at the slow corner: min %.1f, max %.1f ps" \
    $stage [lindex $arrivals 0] [lindex $arrivals end]]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_clock_arrivals "Global route"

# Skew trim on global-route parasitics
# The tree stage trims on placement parasitics. On the third pass its
# registers spread from 775.0 to 816.5 ps there and from 727.2 to 820.8 ps
# after global route, and sign-off's worst setup paths lost 60 to 120 ps to
# skew between registers 80 um apart in the spine's east end, where the
# trunk's M6 runs detour around crowded tracks (clock_quarter_3's runs
# carry 16 to 19 fF where the west's carry 9 to 13 fF). The leaf trim runs
# again here, on this stage's parasitics, each round's delay buffers routed
# incrementally before the next measure.
source flow/scripts/top_clock_trim.tcl
proc refresh_global_route {} {
  global report_dir
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_trim.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
}
# insert_buffer legalises each buffer it places when the detailed placer
# is set up, and without that set-up it stopped on a division by zero in
# Opendp::pointOffMacro: the placement, already legal, is legalised once
# first.
detailed_placement
global_route -start_incremental
trim_skew clk route_trim refresh_global_route
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_trim.rpt
overflow_left $report_dir/congestion_trim.rpt
estimate_parasitics -global_routing
report_clock_arrivals "After the skew trim"
report_corner_slack "After the skew trim"

# Electrical repair
repair_design -max_wire_length $max_wire_length -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_design.rpt
overflow_left $report_dir/congestion_repair_design.rpt

# Setup, then hold
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 40 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -repair_tns 100 -max_buffer_percent 50 -max_iterations 40 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_timing.rpt
overflow_left $report_dir/congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corner_slack "Global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 11_groute
