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

# Scan port paths of the top
# Each lane chain has a register next to its scan_in pin and one next to its
# scan_out pin. The lanes have no timing view here, so the placer sees only
# the short port side of those registers and leaves them anywhere along the
# spine. Every cell between a scan pin and its register (port buffer,
# inverter, register) is moved to the spine's end on the pin's side, at the
# row nearest the pin, and detailed placement legalizes them. Moving the
# register alone left its inverter and buffer behind and made it worse.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spine_low {}
set spine_high {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] > 0.9 * [$core dx]} {
    if {$spine_low eq {} || [$box yMin] < $spine_low} {
      set spine_low [$box yMin]
    }
    if {$spine_high eq {} || [$box yMax] > $spine_high} {
      set spine_high [$box yMax]
    }
  }
}

proc scan_port_path {term} {
  set cells {}
  set net [$term getNet]
  set seen 0
  while {$net ne "NULL" && $seen < 6} {
    incr seen
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lsearch -exact $cells $inst] >= 0} {
        continue
      }
      if {[$term getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        lappend next $inst
      }
      if {[$term getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        lappend next $inst
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    lappend cells $inst
    if {[regexp {^scan_(in|out)_stage} [$inst getName]]} {
      return $cells
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      set wanted [expr {[$term getIoType] eq "INPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
      if {$wanted && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

set moved 0
if {$spine_low ne {}} {
  foreach term [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[} [$term getName]]} {
      continue
    }
    set cells [scan_port_path $term]
    if {$cells eq {}} {
      continue
    }
    set pin_box [[lindex [$term getBPins] 0] getBBox]
    set y [expr {min(max([$pin_box yMin], $spine_low), $spine_high - round(0.27 * $dbu))}]
    if {[$pin_box xMin] < [$core xMin] + [$core dx] / 2} {
      set x [expr {[$core xMin] + round(2.0 * $dbu)}]
    } else {
      set x [expr {[$core xMax] - round(4.0 * $dbu)}]
    }
    foreach inst $cells {
      $inst setLocation $x $y
      incr moved
    }
  }
}
utl::info FLW 60 "$moved cells of scan port paths moved to the spine's ends."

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
