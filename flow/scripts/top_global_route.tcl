# Top global route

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
    save_stage 11_route_congested
    utl::error FLW 231 "Global route left overflow, see $file."
  }
}

pin_access
file delete $report_dir/congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $report_dir/congestion.rpt
stop_on_overflow $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_corner_slack "Global route, before repair"


# Antennas
# The kit's technology LEF carries no antenna rules and the library has no
# diode, so this only confirms that nothing is flagged.
check_antennas -report_file $report_dir/antennas_global_route.rpt

save_stage 11_route
