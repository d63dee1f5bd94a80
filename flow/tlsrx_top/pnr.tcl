# Top level: placement parameters

set design tlsrx_top
set netlist build/tlsrx_top/synth/1_synth.v
set sdc_file constraints/tlsrx_top.sdc
set extra_lefs {build/tlsrx_lane/pnr/tlsrx_lane.lef}
set lane_obstructions build/tlsrx_lane/pnr/tlsrx_lane.top_obs
set extra_libs {}

# Outline
# Lanes stand in two rows along the spine, the south row mirrored. The edge
# margins hold the pin escapes and are kept free of rows.
set lane_master tlsrx_lane
set lane_channel 10.8
set edge_margin_x 5.184
set edge_margin_y 4.32
set macro_halo 1.0

# Spine
# The global router counts M6 and M7 over the lanes as blocked, the free M6
# tracks included, so every horizontal top net runs in the spine. Between
# x = 725 and 875 um 1,500 to 1,700 nets cross each vertical cut, against
# about 1,500 horizontal tracks in a 36 um spine after derating. With two
# rounds of congestion repair a 36 um spine kept an overflow of 65,026, a
# 45 um spine 2,034 and a 48 um spine 381. The floorplan check allows 45 um.
set spine_height 44.9

# Pins
set pin_length 0.192

# Power grid
set m7_strap_width 0.544
set m7_strap_pitch 10.24
set m8_strap_width 1.6
set m8_strap_pitch 12.8
set m9_strap_width 1.6
set m9_strap_pitch 12.8

# Placement
set place_density 0.62

# Routability-driven placement counts every tile over a lane as congested,
# because the lane's abstract blocks M1 to M6 but for its free M6 tracks.
# With 83% of tiles overflowed it kept inflating cells until it diverged
# (GPL-0305), so the top is placed for timing alone and its congestion is
# judged by the global route of the placed report.
set place_routability 0
set max_routing_layer M7
