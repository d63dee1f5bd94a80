# Floorplan and power grid of the top-level IR check's cases: one small lane under M7 drops and an M8 and M9 mesh
set platform $::env(FLOW_HOME)/platforms/asap7
set case_dir tests/cases/ir_top
set out_dir build/checks/cases/ir_top
file mkdir $out_dir

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $case_dir/tiny_lane.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_verilog $case_dir/tiny_top.v
link_design tiny_top

initialize_floorplan -site asap7sc7p5t -die_area {0 0 40 30} -core_area {2.16 2.16 37.84 27.84}
source $platform/openRoad/make_tracks.tcl
place_inst -name u_lane -location {9.72 10.8} -orientation R0 -status FIRM
place_inst -name u_inv0 -location {4.32 4.32} -status PLACED
place_inst -name u_inv1 -location {32.4 24.3} -status PLACED
place_pins -hor_layers M4 -ver_layers M5

# Grid as the top's, at the same widths and pitches
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.8 -offset 2.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -macro -cells tiny_lane -name lane -voltage_domains CORE -halo {1 0.9 1 0.9} -grid_over_boundary
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 0.544 -pitch 10.24 -offset 2.0
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lane -layers {M7 M8}
pdngen

write_def $out_dir/tiny_top.def
