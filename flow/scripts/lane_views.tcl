# Lane views for the top: Liberty of one corner, or the abstract and the rest

source flow/scripts/route_settings.tcl
set view $::env(VIEW)
set view_dir build/$level/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir

# Constraints for the views
# The port's driving cell would be counted into every arc of the timing
# model (about 25 ps), so the views are written from a copy of the SDC
# without set_driving_cell. The top supplies its own drivers.
set view_sdc $view_dir/$design.views.sdc
set input [open $sdc_file]
set output [open $view_sdc w]
foreach line [split [read $input] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $output $line
  }
}
close $input
close $output

# Liberty, one corner a session
# With several corners loaded, every view would take the slow corner's
# clock to output, which hides hold misses at the top.
if {$view in {slow typical fast}} {
  load_corners final [list $view]
  source $platform_dir/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $view_sdc
  read_spef $pnr_dir/final.spef
  write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib

  # Mean register clock arrival
  # The Liberty view gives only the earliest and latest clock tree paths, and
  # the registers' mean lies well off their midpoint (305.5 ps from the pin
  # at SS against a midpoint of 263.8 ps), so the top reads the mean from here.
  # The SRAMs' clock pins lead on purpose and are left out.
  set arrivals {}
  foreach cell [all_registers -clock clk -edge_triggered -cells] {
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 151 "No register clock pins to average for the $view view."
  }
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  set output [open $view_dir/${design}_$view.clock w]
  puts $output [format "mean_register_clock_arrival_ps %.1f registers %d" $mean [llength $arrivals]]
  close $output
  utl::info FLW 152 [format "Views %s: mean register clock arrival %.1f ps over %d registers." $view $mean [llength $arrivals]]
  report_corner_slack "Views $view"
  exit
}

if {$view ne "abstract"} {
  utl::error FLW 150 "VIEW is $view, not slow, typical, fast or abstract."
}

load_corners final {slow}
read_routed_timing

# Netlist, parasitics, layout and constraints
file copy -force $pnr_dir/final.v $view_dir/$design.v
file copy -force $pnr_dir/final.spef $view_dir/$design.spef
file copy -force $pnr_dir/final.gds $view_dir/$design.gds
write_sdc -no_timestamp $view_dir/$design.sdc

# Abstract
# The floorplan's abstract and its file of top obstructions stand for the
# routed lane too, because outline, pins, grid and free tracks are fixed
# at the power grid stage. The routed lane must still keep every M6 wire
# off the free tracks, which the top's buses take. The views come from the
# ECO's folder, the abstract from the placement stages' own.
file copy -force build/$level/pnr/tlsrx_lane.lef $view_dir/$design.lef
file copy -force build/$level/pnr/tlsrx_lane.top_obs $view_dir/$design.top_obs
exec python3 scripts/checks/free_tracks.py $pnr_dir/final.def $m6_offset $m6_pitch $m6_free_period >@ stdout
