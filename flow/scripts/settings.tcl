# Settings shared by every placement stage

set level $::env(LEVEL)
set pnr_dir build/$level/pnr
set report_dir $pnr_dir/reports
file mkdir $report_dir

set_thread_count 4

set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform_dir $flow_home/platforms/asap7

source flow/$level/pnr.tcl
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}

# Track and row grid
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set m6_pitch 0.064
set m6_offset 0.016

# A lane keeps every third M6 track free for the top's buses, counted from
# the first M6 track of the lane's own outline.
set m6_free_period 3

# Cell views
# The approved set under build/cells is the only Liberty and LEF that a
# stage may size or insert from. The platform's full set stands in only
# until the approved set exists, and the stage says so.
set cells_dir build/cells
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lsort [glob -nocomplain $cells_dir/lef/*.lef]]
set cell_libs [lsort [glob -nocomplain $cells_dir/lib/*_SS_*.lib $cells_dir/lib/*_SS_*.lib.gz]]
set approved_views [expr {[llength $cell_lefs] > 0 && [llength $cell_libs] > 0}]
if {!$approved_views} {
  utl::error FLW 1 "No approved cell views under $cells_dir: run make cells first."
  set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
  set cell_libs {}
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend cell_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend cell_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
}

# Staging SRAM views, from the approved set when it carries them
set sram_master fakeram_256x128
set sram_lef $cells_dir/lef/$sram_master.lef
set sram_lib $cells_dir/lib/$sram_master.lib
if {![file exists $sram_lef]} {
  set sram_lef $platform_dir/lef/$sram_master.lef
  set sram_lib $platform_dir/lib/NLDM/$sram_master.lib
}
set cell_lefs [lsearch -all -inline -not -exact $cell_lefs $sram_lef]
set cell_libs [lsearch -all -inline -not -exact $cell_libs $sram_lib]

proc read_physical_views {} {
  global tech_lef cell_lefs sram_lef extra_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [list $sram_lef] $extra_lefs] {
    read_lef $lef
  }
}

proc read_timing_views {} {
  global cell_libs sram_lib extra_libs
  foreach lib [concat $cell_libs [list $sram_lib] $extra_libs] {
    read_liberty $lib
  }
}

proc read_timing {} {
  global platform_dir sdc_file
  source $platform_dir/setRC.tcl
  read_sdc $sdc_file
}

# Cells that no repair may add
# Fractional drives and flops without a scan twin are kept out of every
# repair. Scan flops and clock gates are placed only by their own steps.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}

proc apply_dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

proc load_stage {stage} {
  global pnr_dir
  read_timing_views
  read_db $pnr_dir/$stage.odb
}

proc save_stage {stage} {
  global pnr_dir
  write_db $pnr_dir/$stage.odb
}
