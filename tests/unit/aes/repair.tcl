# Quick placement, buffering and sizing of the synthesized AES core, for wire-aware stage delays
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

set fh [open liberty.list]
foreach lib [split [string trim [read $fh]] "\n"] {
  read_liberty $lib
}
close $fh
read_verilog tlsrx_aes_core.v
link_design tlsrx_aes_core
read_sdc $::env(SDC)

# Same exclusions as synthesis
set_dont_use {*xp* *x1p5* *p33* *p67* AO211* AO221* AO222* AO3* AOI211* AOI221* AOI222* AOI3*}
set_dont_use {OA211* OA221* OA222* OA3* OAI211* OAI221* OAI222* OAI3* A2O1A1* O2A1O1* MAJ* FA* HA*}

source $platform/setRC.tcl

# Rough placement of the unit alone, pins on the south edge as in the lane
initialize_floorplan -utilization 50 -aspect_ratio 0.5 -core_space 2 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* -exclude top:*
global_placement -density 0.6 -skip_initial_place
estimate_parasitics -placement

set_max_fanout 16 [current_design]
repair_design
repair_timing -setup -setup_margin 150
estimate_parasitics -placement -spef_file tlsrx_aes_core.spef
report_worst_slack -max -digits 1
report_cell_usage
write_verilog tlsrx_aes_core_repaired.v
