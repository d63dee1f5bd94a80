# Lane partition: placement parameters

set design tlsrx_lane
set netlist build/tlsrx_lane/synth/1_synth.v
set sdc_file constraints/tlsrx_lane.sdc
set extra_lefs {}
set extra_libs {}

# Outline
set utilization 0.53
set aspect_ratio 2.0
set core_margin 1.08

# Staging SRAMs
# Each pair faces its pins into a shared channel for both banks' registers.
set sram_channel 12.0
set channel_density 65
set macro_halo 1.0

# Pins
set pin_layer M5
set pin_length 0.192

# Power grid
set m5_strap_width 0.12
set m5_strap_pitch 2.16
set m6_strap_pitch 4.608

# Placement
set place_density 0.62
set place_routability 1
set max_routing_layer M6
