# Global route

source flow/scripts/route_settings.tcl
load_corners 10_cts
read_routed_timing

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# With overflow left after its iterations, the router starts dropping the
# clock nets' spacing rules one at a time, with thirty more iterations for
# each (GRT-0273). It is allowed to stop with overflow instead, and the
# overflow is reported and judged by the repair stage.
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
report_corner_slack "Global route"

save_stage 11_groute
