# SRAM branch taps on global-route parasitics

source flow/scripts/route_settings.tcl
source flow/scripts/sram_clock.tcl
load_corners 11_groute
read_routed_timing

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The feeds run 100 to 200 um over the channels, and their global routes
# came out up to twice as long as the placement estimate. The SRAMs then
# led the flops by 20 to 40 ps instead of 100, and 760 SRAM inputs broke
# hold at the fast corner. The taps are chosen again on these parasitics.
# Repair runs in a session of its own afterwards, because in this one it
# stopped with EST-0104 (inconsistent parasitics state) after the moves.
estimate_parasitics -global_routing
tap_sram_feeds {global_route -start_incremental} {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
report_sram_clocks
report_corner_slack "SRAM taps"

save_stage 11_taps
