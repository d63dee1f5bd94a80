# Electrical repair after global placement

source flow/scripts/settings.tcl
load_stage 6_gplace
read_timing
apply_dont_use
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer

# One tie cell for each load
# Synthesis leaves one tie cell to a constant, which on the top drives
# hundreds of loads and scan outputs with a 24 ns transition.
foreach {pattern port} {TIEHIx1_ASAP7_75t_* H TIELOx1_ASAP7_75t_* L} {
  foreach cell [get_lib_cells -quiet */$pattern] {
    set library [get_name [get_property $cell library]]
    repair_tie_fanout $library/[get_name $cell]/$port
  }
}

estimate_parasitics -placement
repair_design -verbose
report_worst_slack -max -digits 1
report_tns -digits 1

# Supplies of the inserted cells
global_connect

save_stage 7_resize
