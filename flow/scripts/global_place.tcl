# Timing-driven global placement

source flow/scripts/settings.tcl
load_stage 5_scan
read_timing
apply_dont_use
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25

# Buffers
# Synthesis buffers are taken out so that the placer sees the real nets,
# and every port gets its own buffer next to the pin.
remove_buffers
buffer_ports

set place_options [list -timing_driven -density $place_density]
if {$place_routability} {
  lappend place_options -routability_driven
}
global_placement {*}$place_options

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Supplies of the inserted cells
global_connect

save_stage 6_gplace
