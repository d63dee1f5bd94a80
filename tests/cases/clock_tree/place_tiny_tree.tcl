# Place the clock tree check's bad case and write its database and estimated parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
set case_dir tests/cases/clock_tree
set out_dir build/checks/cases/clock_tree
file mkdir $out_dir

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_verilog $case_dir/tiny_tree.v
link_design tiny_tree
read_sdc $case_dir/tiny_tree.sdc

initialize_floorplan -site asap7sc7p5t -die_area {0 0 60 100} -core_area {2 2 58 98}
source $platform/openRoad/make_tracks.tcl
place_inst -name sram -location {4 8} -status FIRM
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6 -skip_initial_place
detailed_placement
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out_dir/tiny_tree.spef
write_db $out_dir/tiny_tree.odb
