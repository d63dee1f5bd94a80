# Detailed placement and setup repair

source flow/scripts/settings.tcl
load_stage 7_resize
read_timing
apply_dont_use
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer

detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max -digits 1

repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Supplies of the inserted cells
global_connect

save_stage 8_dplace
