# Global route and repair on its parasitics

source flow/scripts/route_settings.tcl
load_corners 10_cts
read_routed_timing
set_dont_use $dont_use_cells

# Capacity
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_corner_slack "Global route, before repair"

# Electrical repair
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

# Timing repair
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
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
