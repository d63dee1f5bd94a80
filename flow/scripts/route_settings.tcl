# Settings shared by the stages from the clock tree to the final database

source flow/scripts/settings.tcl

# A copy of a placed database can be taken through these stages in a folder
# of its own, away from the main run.
if {[info exists ::env(PNR_DIR)]} {
  set pnr_dir $::env(PNR_DIR)
  set report_dir $pnr_dir/reports
  file mkdir $report_dir
}

if {!$approved_views} {
  utl::error FLW 100 "No approved cell views under $cells_dir. Run make cells first."
}

# Corners
# Repair sees the slow and the fast corner at once. The staging SRAM has a
# typical view only, which stands in at both.
set corner_libs(slow) $cell_libs
set corner_libs(fast) [lsort [glob -nocomplain $cells_dir/lib/*_FF_*.lib $cells_dir/lib/*_FF_*.lib.gz]]
set corner_libs(typical) [lsort [glob -nocomplain $cells_dir/lib/*_TT_*.lib $cells_dir/lib/*_TT_*.lib.gz]]
foreach corner {slow fast typical} {
  set corner_libs($corner) [concat $corner_libs($corner) [list $sram_lib] $extra_libs]
}

# A stage name is looked up in pnr_dir, a path ending in .odb is read as is.
proc load_corners {stage {corners {slow fast}}} {
  global pnr_dir corner_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  if {[file extension $stage] eq ".odb"} {
    read_db $stage
  } else {
    read_db $pnr_dir/$stage.odb
  }
}

# Centre of a port's pin, in database units
proc pin_center {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock tree
# The tree is routed on M4 to M6, so its wires are estimated with M5's
# resistance (19 ohm/um) and not the platform's average of 51 ohm/um.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_layers M4-$max_routing_layer
set signal_layers M2-$max_routing_layer

proc read_routed_timing {} {
  global platform_dir sdc_file clock_layers signal_layers
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Repair
# Hold margin covers the 4 to 6 ps by which flat timing at the top reads
# worse than the lane alone.
set setup_margin 10
set hold_margin 8
set port_buffer BUFx2_ASAP7_75t_L

# Global routing capacity
# M2 and M3 carry most of the pin access, so they are derated most. The lane
# is short of horizontal tracks, because over the SRAMs only M6 runs east to
# west and M6 has lost one track in three to the free tracks. With 0.45 on
# M2 and 0.25 on M4 global routing kept 1,266 overflows in the logic band
# under the middle pairs, and with these 86 after ten iterations.
set layer_adjustments {M2 0.30 M3 0.25 M4 0.15 M5 0.15 M6 0.05}

# Fill
# Plain fillers only, because decaps placed after routing can break the
# spacing to M1 wires. Each gap takes fillers of its neighbours' Vt.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Slack at each corner
# One line a corner, for the stage logs and the run records.
proc report_corner_slack {stage} {
  foreach name [get_scenes *] {
    utl::info FLW 101 [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $stage $name [sta::worst_slack -max -corner $name] [sta::total_negative_slack -max -corner $name] \
      [sta::worst_slack -min -corner $name] [sta::total_negative_slack -min -corner $name]]
  }
}

# Level settings
# Detailed routing starts from the level's last global route stage. The
# top adds its clock tree, scan, lane view and power settings.
set droute_source 11_repair
if {$level eq "tlsrx_top"} {
  source flow/scripts/top_route_settings.tcl
}
