# Lane pins on the spine-facing (south) edge

source flow/scripts/settings.tcl
source flow/scripts/pins.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set half_gap [expr {round(2.0 * $dbu)}]
set margin [expr {round($core_margin * $dbu)}]

# Clock, reset, scan enable and configuration in the middle
spread {scan_en rst_n clk cfg_inject} south $pin_layer [expr {$middle - $half_gap}] [expr {$middle + $half_gap}]

# Scan pins over the whole edge
set scan_pins {}
foreach input [bus_ports scan_in*] output [bus_ports scan_out*] {
  lappend scan_pins $input $output
}
spread $scan_pins south $pin_layer [$die xMin] [$die xMax]

# Ingress and credits on the west half
set west_pins [concat [bus_ports crd_*] [bus_ports ing_valid] [bus_ports ing_first] \
  [bus_ports ing_last] [bus_ports ing_data*]]
spread $west_pins south $pin_layer [expr {[$die xMin] + $margin}] [expr {$middle - 2 * $half_gap}]

# Drain and results on the east half
set east_pins [concat [bus_ports drn_valid] [bus_ports drn_grant] [bus_ports drn_inject] \
  [bus_ports drn_steer*] [bus_ports drn_tag*] [bus_ports drn_line_addr*] \
  [bus_ports drn_data*] [bus_ports drn_strb*] [bus_ports res_*]]
spread $east_pins south $pin_layer [expr {$middle + 2 * $half_gap}] [expr {[$die xMax] - $margin}]

utl::info FLW 22 "[check_all_placed] pins on $pin_layer along the south edge."

save_stage 2_pins
