# Place the clock slew check's bad case and write its database and estimated parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
set case_dir tests/cases/clock_slew
set out_dir build/checks/cases/clock_slew
file mkdir $out_dir

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
read_verilog $case_dir/tiny_clock.v
link_design tiny_clock
read_sdc $case_dir/tiny_clock.sdc

initialize_floorplan -site asap7sc7p5t -die_area {0 0 20 20} -core_area {1 1 19 19}
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6 -skip_initial_place
detailed_placement
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out_dir/tiny_clock.spef
write_db $out_dir/tiny_clock.odb
