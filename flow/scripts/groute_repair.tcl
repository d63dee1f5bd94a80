# Repair on global-route parasitics

source flow/scripts/route_settings.tcl
load_corners 11_taps
read_routed_timing
set_dont_use $dont_use_cells

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reroute_begin {global_route -start_incremental}
set reroute_end {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
report_corner_slack "Global route, before repair"

# Electrical repair
eval $reroute_begin
repair_design -verbose
eval $reroute_end
report_corner_slack "After electrical repair"

# Setup
# Setup goes first and alone. Together with hold, repair once spent 50
# minutes moving one endpoint by a picosecond at a time.
eval $reroute_begin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
eval $reroute_end
report_corner_slack "After setup repair"

# Hold, then setup again
eval $reroute_begin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -repair_tns 100 -verbose
eval $reroute_end
report_corner_slack "After hold repair"

eval $reroute_begin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
eval $reroute_end

check_placement -verbose
check_antennas -report_file $report_dir/antennas_global_route.rpt

report_corner_slack "Global route"
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 11_repair
