# Final database, GDS and timing on extracted parasitics

source flow/scripts/route_settings.tcl
set source_stage 13_fill
if {[info exists ::env(FINAL_SOURCE)]} {
  set source_stage $::env(FINAL_SOURCE)
}
load_corners $source_stage
read_routed_timing
if {$level eq "tlsrx_top"} {
  # The kit gives M8 and M9, the top's power mesh, no resistance.
  set_top_metal_rc
}

global_connect
save_stage final

# Netlist without physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_def $pnr_dir/final.def
write_verilog -remove_cells $physical $pnr_dir/final.v

# GDS
# KLayout reads the DEF with the platform's layer map and keeps every cell
# as an instance of the kit's layout. The technology file lists the LEFs
# relative to the DEF's folder, which is why it is written next to it. The
# staging SRAM has no layout and stays an empty cell. At the top the lane's
# layout after its ECO is merged once it exists; until then the lanes are empty
# cells too, and the stage log says so.
set klayout_tech $pnr_dir/final.lyt
exec python3 $flow_home/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $klayout_tech \
  --lef-files $tech_lef {*}$cell_lefs $sram_lef {*}$extra_lefs --reference-dir $pnr_dir

# KLayout also reads every LEF next to the DEF unless told not to, and the
# lane's abstract there defines a second tlsrx_lane.
set input [open $klayout_tech]
set tech [read $input]
close $input
if {![regsub {<lefdef>} $tech "<lefdef>\n   <read-lef-with-def>false</read-lef-with-def>" tech]} {
  utl::error FLW 142 "No lefdef section in $klayout_tech."
}
set output [open $klayout_tech w]
puts -nonewline $output $tech
close $output
set layouts {}
foreach vt {L R SL} {
  lappend layouts $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set empty_cells $sram_master
if {$level eq "tlsrx_top"} {
  set lane_gds build/tlsrx_lane/eco/final.gds
  if {[file exists $lane_gds]} {
    lappend layouts $lane_gds
    utl::info FLW 260 "Lane layout from $lane_gds."
  } else {
    append empty_cells "|$lane_master"
    utl::warn FLW 261 "No $lane_gds yet: the lanes are empty cells in the GDS."
  }
}
set ::env(GDS_ALLOW_EMPTY) "^($empty_cells)\$"
exec klayout -zz -rd design_name=$design -rd in_def=$pnr_dir/final.def \
  -rd in_files=[join $layouts] -rd seal_file= -rd out_file=$pnr_dir/final.gds \
  -rd tech_file=$klayout_tech -rd layer_map= \
  -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr

# Extraction
# Both corners read the one SPEF, each by its own read_spef, because the kit
# has a single set of extraction rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/final.spef
}

# Timing
report_corner_slack "Final"
set report $report_dir/final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area
report_cell_usage

# Static drop of each supply at the top
# The sign-off feeds the grid at the bump array of its configuration. This
# first look feeds it over the whole M9 mesh, so it reads low.
if {$level eq "tlsrx_top"} {
  foreach net {VDD VSS} {
    if {[catch {analyze_power_grid -net $net -corner slow} message]} {
      utl::warn FLW 262 "No drop analysis of $net: $message"
    }
  }
}
