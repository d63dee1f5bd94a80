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

# Partial blockages
# The detailed placer takes a partial blockage as a hard one and would push
# every cell out of it, so they are removed once the cells have their spread.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Scan port paths of the top: flow/tlsrx_top/pnr.tcl
set dbu [$block getDbUnitsPerMicron]
if {[llength [info procs place_scan_port_paths]] > 0} {
  place_scan_port_paths
}

# Read selects
# Global placement filled the channel of pair 1 with write-data selects and
# the ingress copy and left 225 of the pair's 256 read selects under its
# SRAMs, so their read data crossed the pin edges and the channel's mouth.
# Each cell on an SRAM's read data is moved next to its pin, where the placer
# had put them in pairs 0 and 3, and detailed placement legalizes them.
set halo [expr {round($macro_halo * $dbu)}]
set read_selects 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$sram getBBox]
  set west_facing [expr {[$sram getOrient] eq "R0"}]
  foreach iterm [$sram getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set y [[$iterm getBBox] yMin]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $sram || [$inst isFixed]} {
        continue
      }
      if {$west_facing} {
        set x [expr {[$box xMin] - $halo - [[$inst getMaster] getWidth]}]
      } else {
        set x [expr {[$box xMax] + $halo}]
      }
      $inst setLocation $x $y
      incr read_selects
    }
  }
}
utl::info FLW 63 "$read_selects read selects moved next to their SRAM pins."

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Supplies of the inserted cells
global_connect

save_stage 6_gplace
