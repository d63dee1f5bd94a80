# Top taps and power grid

source flow/scripts/settings.tcl
load_stage 3_macros

# Taps and row cuts around the lanes
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo_y

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Spine and channel grid with the M8 and M9 mesh
# The spine has no M6 or M7 straps, so both stay free for the buses. Its
# M5 straps reach the M8 mesh through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_width \
  -pitch $m8_strap_pitch -offset 2.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_width \
  -pitch $m9_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack from the M5 straps to the M8 mesh takes the V6 cut pitch that
# the lane drops use, and at most seven rows, so that its M6 and M7 pads
# stay under M6's 640 nm limit on vertical width. With pdngen's defaults
# (24 rows at 66 nm, pads 1.6 um tall) the congested first pass drew
# 157,653 V6.S.1-2-3 and 2,485 M6.W.2 markers at sign-off.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lane drops
# M7 straps over each lane join the mesh to the lane's M6 supply pins. The
# V6 cut pitch keeps the cuts 46 nm apart, where pdngen's default of 34 nm
# breaks the kit's V6 spacing rule.
define_pdn_grid -macro -cells $lane_master -name lane -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo_y $macro_halo $macro_halo_y] -grid_over_boundary
add_pdn_stripe -grid lane -layer M7 -width $m7_strap_width -spacing $m7_strap_width \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lane -layers {M7 M8}

pdngen

# Stacks that end on a lane drop's via array: flow/scripts/pdn_stacks.tcl
source flow/scripts/pdn_stacks.tcl
set removed_stacks [remove_stacks_on_drop_arrays]
utl::info FLW 84 "$removed_stacks spine M5 stacks on lane drop via arrays removed."

# Lane obstructions
# The lane's abstract blocks M1 to M4 and a band of M5 at its pins. Its
# other M5 and M6 shapes come from the lane's file of shapes and are created
# here over each lane, mirrored with the south row, after the grid, because
# pdngen stops on obstructions in its way (PDN-0179).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set input [open $lane_obstructions]
set shapes [split [string trim [read $input]] \n]
close $input
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} {
    continue
  }
  set box [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    set x1 [expr {[$box xMin] + round($left * $dbu)}]
    set x2 [expr {[$box xMin] + round($right * $dbu)}]
    if {[$inst getOrient] eq "MX"} {
      set y1 [expr {[$box yMin] + $height - round($top * $dbu)}]
      set y2 [expr {[$box yMin] + $height - round($bottom * $dbu)}]
    } else {
      set y1 [expr {[$box yMin] + round($bottom * $dbu)}]
      set y2 [expr {[$box yMin] + round($top * $dbu)}]
    }
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    incr count
  }
}
utl::info FLW 83 "$count lane obstructions created."

save_stage 4_pdn
