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
report_clock_arrivals "Global route"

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
