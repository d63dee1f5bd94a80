# Detailed route

source flow/scripts/route_settings.tcl
load_corners $droute_source
read_routed_timing

# First pass to GDS
# The lane's channels took the router 40 minutes an iteration on four
# threads, so this pass stops after four iterations on eight and keeps the
# violations left, which the stage reports and sign-off counts. The top's
# pass after a congested global route takes fewer (ROUTE_LAST_ITERATION).
# The top's later iterations are short, since they work only around the
# violations left: on the third pass its iterations took 28, 25, 19, 13 and
# 6 minutes and left 3,751 violations after the fifth, 1,535 of them not
# against the lanes' strips, so the top goes on to its twelfth.
set last_iteration 4
if {$level eq "tlsrx_top"} {
  set last_iteration 12
}
if {[info exists ::env(ROUTE_LAST_ITERATION)]} {
  set last_iteration $::env(ROUTE_LAST_ITERATION)
}
set_thread_count 8
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/maze.log \
  -droute_end_iter $last_iteration -drc_report_iter_step 1 -verbose 1

check_antennas -report_file $report_dir/antennas_detail_route.rpt
if {![design_is_routed -verbose]} {
  utl::error FLW 130 "Nets are left unrouted."
}

# Violations left
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set report [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
utl::info FLW 131 "$violations routing violations left."

save_stage 12_droute
