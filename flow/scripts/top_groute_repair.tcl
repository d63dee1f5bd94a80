# Top repair on global-route parasitics
# Repair here is bounded, since on global-route parasitics it is slow at
# the top: in one stage with the route, setup repair alone ran for more
# than an hour. The tree stage has already repaired setup and hold on
# placement parasitics.

source flow/scripts/route_settings.tcl
load_corners 11_route
read_routed_timing
set_dont_use $dont_use_cells
allow_scan_flop_sizing
foreach {layer adjustment} $top_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc overflow_left {file} {
  set overflow 0
  if {[file exists $file]} {
    set input [open $file]
    foreach {- count} [regexp -all -inline {overflow:(\d+)} [read $input]] {
      incr overflow $count
    }
    close $input
  }
  utl::info FLW 232 "[file tail $file]: overflow $overflow"
  if {$overflow > 0} {
    save_stage 11_groute_congested
    utl::error FLW 233 "Global route left overflow after repair, see $file."
  }
}

estimate_parasitics -global_routing
report_corner_slack "Global route, before repair"

# Clock arrivals on global-route parasitics, against the tree stage's
# figures on placement parasitics (FLW-0211 and FLW-0212 there)
proc report_clock_arrivals {stage} {
  global block
  foreach clock {clk ctrl_clk} {
    set arrivals [register_arrivals $clock]
    utl::info FLW 234 [format "%s: %s register clock arrival at the slow corner: min %.1f, mean %.1f, max %.1f ps" \
      $stage $clock [lindex $arrivals 0] [mean $arrivals] [lindex $arrivals end]]
  }
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend arrivals [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  utl::info FLW 235 [format "%s: lane clk pins at the slow corner: min %.1f, max %.1f ps" \
    $stage [lindex $arrivals 0] [lindex $arrivals end]]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_clock_arrivals "Global route"

# Skew trim on global-route parasitics
# The tree stage trims on placement parasitics. On the third pass its
# registers spread from 775.0 to 816.5 ps there and from 727.2 to 820.8 ps
# after global route, and sign-off's worst setup paths lost 60 to 120 ps to
# skew between registers 80 um apart in the spine's east end, where the
# trunk's M6 runs detour around crowded tracks (clock_quarter_3's runs
# carry 16 to 19 fF where the west's carry 9 to 13 fF). The leaf trim runs
# again here, on this stage's parasitics, each round's delay buffers routed
# incrementally before the next measure.
source flow/scripts/top_clock_trim.tcl
proc refresh_global_route {} {
  global report_dir
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_trim.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
}
# insert_buffer legalises each buffer it places when the detailed placer
# is set up, and without that set-up it stopped on a division by zero in
# Opendp::pointOffMacro: the placement, already legal, is legalised once
# first.
detailed_placement
global_route -start_incremental
trim_skew clk route_trim refresh_global_route

# Lanes to the registers
# The tree stage balances the lanes' flops (clk pin plus the lane's mean
# register arrival) to the registers' mean on placement parasitics. After
# global route the fourth pass's lane pins came 35 to 50 ps earlier than
# there (449.5 to 467.0 ps against 499.9 to 502.5 ps), while the trim
# above brings the registers later, so each lane buffer whose lanes' flops
# lie more than half a delay stage before the registers' mean takes one
# stage ahead of it a round.
set lane_insertion [lane_insertion_delay]
proc quarter_lane_flops {quarter} {
  global block lane_insertion
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[[$inst findITerm clk] getNet] getName] eq "lane_clock_${quarter}_net"} {
      lappend arrivals [expr {[get_property [get_pins "[$inst getName]/clk"] arrival_max_rise] + $lane_insertion}]
    }
  }
  return $arrivals
}
set lane_stages 0
for {set round 1} {$round <= 6} {incr round} {
  set target [mean [register_arrivals clk]]
  set early 0
  for {set quarter 0} {$quarter < 4} {incr quarter} {
    set flops [quarter_lane_flops $quarter]
    if {[llength $flops] == 0} {
      utl::error FLW 236 "No lanes on lane_clock_${quarter}_net."
    }
    set now [mean $flops]
    utl::info FLW 237 [format "Lane balance round %d: lane_clock_%d flops at %.1f ps, registers' mean %.1f ps" \
      $round $quarter $now $target]
    if {$now >= $target - 12.0} {
      continue
    }
    incr early
    incr lane_stages
    set input [get_pins lane_clock_$quarter/A]
    lassign [[sta::sta_to_db_pin $input] getAvgXY] - x y
    insert_buffer -buffer_cell $clock_delay_buffer -net [get_full_name [get_nets -of_objects $input]] \
      -load_pins $input -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name lane_clock_route_delay_$lane_stages -net_name lane_clock_route_delay_net_$lane_stages
  }
  if {$early == 0} {
    break
  }
  refresh_global_route
}
utl::info FLW 238 "$lane_stages delay stages ahead of the lane buffers after global route."

# ctrl_clk to the registers
# Every path between the two clocks is timed as synchronous, and the tree
# stage brings ctrl_clk's registers to the clk registers' mean. With the
# trims above that mean moved 47 ps later on the fourth pass, so ctrl_clk's
# run takes a delay stage ahead of its first repeater a round until its
# registers' mean is within half a stage of it.
set control_stages 0
for {set round 1} {$round <= 6} {incr round} {
  set target [mean [register_arrivals clk]]
  set now [mean [register_arrivals ctrl_clk]]
  utl::info FLW 239 [format "ctrl_clk balance round %d: registers' mean %.1f ps against %.1f ps" $round $now $target]
  if {$now >= $target - 12.0} {
    break
  }
  incr control_stages
  set input [get_pins control_clock_repeater_1/A]
  lassign [[sta::sta_to_db_pin $input] getAvgXY] - x y
  insert_buffer -buffer_cell $clock_delay_buffer -net [get_full_name [get_nets -of_objects $input]] \
    -load_pins $input -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ctrl_clk_route_delay_$control_stages -net_name ctrl_clk_route_delay_net_$control_stages
  refresh_global_route
}
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_trim.rpt
overflow_left $report_dir/congestion_trim.rpt
# The port budgets count from the registers' mean clock arrival, which the
# SDC takes when it is read; the trims moved that mean, so it is read again.
read_sdc $sdc_file
estimate_parasitics -global_routing
report_clock_arrivals "After the skew trim"
report_corner_slack "After the skew trim"

# Electrical repair
# Here it works to slew and capacitance margins, without the wire length
# limit that the tree stage applies on placement parasitics. On global-route
# parasitics that limit counts the routed length to the farthest pin: on
# the sixth pass it found 1,560 long wires and inserted 1,614 buffers into
# a spine that global routing had filled, and the router's first iteration
# then left 123,037 violations (63,423 on the third pass, whose stage had
# no such repair). The margins stand in for the 1.41 times the global-route
# slew estimate that sign-off read on the pins over the limit.
repair_design -slew_margin 30 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_design.rpt
overflow_left $report_dir/congestion_repair_design.rpt

# Setup, then hold
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 40 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -repair_tns 100 -max_buffer_percent 50 -max_iterations 40 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_timing.rpt
overflow_left $report_dir/congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corner_slack "Global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 11_groute
