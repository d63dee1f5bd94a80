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

# Scan port registers next to their pins
# Their long wire runs between the register and the lane, where it has a
# whole cycle, and not between the pin and the register, where it has what
# the port budget leaves. The placer left some of them hundreds of microns
# from their pins, so they are moved there and legalized later.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^scan_(in|out)_stage\\?\[(\d+)\\?\]} [$inst getName] - direction bit]} {
    continue
  }
  set term [$block findBTerm "scan_${direction}\[$bit\]"]
  if {$term eq "NULL"} {
    continue
  }
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 60 "$moved scan port registers moved to their pins."
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Supplies of the inserted cells
global_connect

save_stage 6_gplace
