# Top global route and repair on its parasitics

source flow/scripts/route_settings.tcl
load_corners 10_cts
read_routed_timing
set_dont_use $dont_use_cells

# Capacity
foreach {layer adjustment} $top_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow summed over the congested edges of a report
proc report_overflow {file} {
  set overflow 0
  set edges 0
  if {[file exists $file]} {
    set input [open $file]
    foreach {- count} [regexp -all -inline {overflow:(\d+)} [read $input]] {
      incr overflow $count
      incr edges
    }
    close $input
  }
  utl::info FLW 230 "[file tail $file]: overflow $overflow on $edges edges"
  return $overflow
}

# A route that keeps overflow is saved apart and stops the stage, so that
# make never takes it for the stage's database.
proc stop_on_overflow {file} {
  if {[report_overflow $file] > 0} {
    save_stage 11_groute_congested
    utl::error FLW 231 "Global route left overflow, see $file."
  }
}

pin_access
file delete $report_dir/congestion.rpt $report_dir/congestion_repair_design.rpt $report_dir/congestion_repair_setup.rpt \
  $report_dir/congestion_repair_timing.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $report_dir/congestion.rpt
stop_on_overflow $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_corner_slack "Global route, before repair"

# Electrical repair
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_design.rpt
stop_on_overflow $report_dir/congestion_repair_design.rpt

# Timing repair
# Setup goes first and alone, and each repair is bounded. With setup and
# hold together, repair ran over 1,000 iterations with its worst slack
# swinging between -82 and -293 ps in the completion queue.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 300 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_setup.rpt
stop_on_overflow $report_dir/congestion_repair_setup.rpt
report_corner_slack "After setup repair"

# Hold buffers may take up to half the cell count, where the default of a
# fifth ran out at the clock tree stage.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -allow_setup_violations \
  -repair_tns 100 -max_buffer_percent 50 -max_iterations 1000 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_timing.rpt
stop_on_overflow $report_dir/congestion_repair_timing.rpt
check_placement -verbose

# Antennas
# The kit's technology LEF carries no antenna rules and the library has no
# diode, so this only confirms that nothing is flagged.
check_antennas -report_file $report_dir/antennas_global_route.rpt

estimate_parasitics -global_routing
report_corner_slack "Global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 11_groute
