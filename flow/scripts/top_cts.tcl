# Top clock trees, scan chains and repair at both corners

source flow/scripts/route_settings.tcl
load_corners 8_dplace
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [spine_bounds] spine_low spine_high
set spine_middle [expr {($spine_low + $spine_high) / 2}]

# Scan enable tree
# Under case analysis scan_en is a constant, which port buffering and
# electrical repair both pass over, so it reaches its 13,000 loads straight
# from the pin. The case analysis is lifted while it gets a buffer at the
# spine's west end and a tree behind it.
# The clock nets are held, because the repair otherwise buffers the clk
# port's run down the channel with an SLVT cell ahead of the tree.
unset_case_analysis [get_ports scan_en]
set_dont_touch [get_nets {clk ctrl_clk}]
insert_buffer -buffer_cell $port_buffer -net scan_en -buffer_name scan_en_buffer \
  -net_name scan_en_buffered -location [list [expr {double([$core xMin]) / $dbu + 1.0}] \
  [expr {double($spine_low) / $dbu}]]
estimate_parasitics -placement
repair_design
unset_dont_touch [get_nets {clk ctrl_clk}]
set_case_analysis 0 [get_ports scan_en]

# Lane clock pins off the net
# The lanes have no timing view yet, so the tree builder would not see
# their clk pins as sinks. They get a branch of their own once the register
# trees stand.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    [$inst findITerm clk] disconnect
    lappend lanes $inst
  }
}

# The tree is built without non-default rules. With double spacing on the
# roots, global routing in the spine's crowded east end dropped the rule of
# one clock net at a time (GRT-0273) and began its rounds again each time,
# so the stage never ended.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets \
  -dont_use_dummy_load -balance_levels -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Lane branch
# One buffer in the spine below the clock pins feeds one buffer between
# columns 0 and 1 and one between columns 2 and 3, each of which drives the
# four lane pins around it, so all eight pins see about the same delay.
proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {name x y input output} {
  global db block lane_clock_buffer
  set master [$db findMaster $lane_clock_buffer]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

set port_net [[$block findBTerm clk] getNet]
set lane_pins {}
foreach inst $lanes {
  set box [[$inst findITerm clk] getBBox]
  lappend lane_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
}
set lane_pins [lsort -integer -index 0 $lane_pins]
set west [lrange $lane_pins 0 3]
set east [lrange $lane_pins 4 7]
proc middle {pins} {
  set sum 0
  foreach pin $pins {
    incr sum [lindex $pin 0]
  }
  expr {$sum / [llength $pins]}
}

set trunk [clock_net lane_clock_trunk]
clock_buffer lane_clock_root [expr {([middle $west] + [middle $east]) / 2}] $spine_middle $port_net $trunk
# Buffers and nets get different names, since a Verilog module holds both
# in one namespace.
foreach side {west east} {
  set net [clock_net lane_clock_${side}_net]
  clock_buffer lane_clock_$side [middle [set $side]] $spine_middle $trunk $net
  foreach pin [set $side] {
    [[lindex $pin 1] findITerm clk] connect $net
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

proc lane_pin_arrivals {} {
  global lanes
  set arrivals {}
  foreach inst $lanes {
    lappend arrivals [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
  }
  lsort -real $arrivals
}

# Delay stages ahead of a tree
# Buffers go one at a time between a port net and the loads given, each
# stage next to the last, until the mean arrival that the measure gives
# reaches the target.
proc delay_tree {port_net loads name target measure} {
  global clock_delay_buffer dbu
  set x [expr {double([lindex [[sta::sta_to_db_pin [lindex $loads 0]] getAvgXY] 1]) / $dbu}]
  set y [expr {double([lindex [[sta::sta_to_db_pin [lindex $loads 0]] getAvgXY] 2]) / $dbu}]
  set net [$port_net getName]
  set stages 0
  set now [mean [$measure]]
  while {$now < $target - 5.0 && $stages < 40} {
    incr stages
    insert_buffer -buffer_cell $clock_delay_buffer -net $net -load_pins $loads \
      -location [list $x $y] -buffer_name ${name}_$stages -net_name ${name}_net_$stages
    set net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
    estimate_parasitics -placement
    set now [mean [$measure]]
  }
  utl::info FLW 210 [format "%s: %d delay stages, mean arrival %.1f ps against %.1f ps" \
    $name $stages $now $target]
}

proc tree_roots {port_net} {
  set roots {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "lane_clock_root"} {
      lappend roots [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $roots
}

# Scan chains
# Stitched only now, so that they can follow the tree's leaves.
# The chains' long links and the ctrl_clk chain's run to the east edge get
# their buffers here, ahead of timing repair.
source flow/scripts/top_scan_stitch.tcl
detailed_placement
estimate_parasitics -placement

# The clock nets are held through this repair. Left free, it put long-wire
# buffers on leaf nets of the built tree, which made those leaves up to
# 120 ps late and left hold misses of 104 ps into them.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
repair_design
foreach net $clock_nets {
  $net setDoNotTouch 0
}
detailed_placement
estimate_parasitics -placement

# Skew trim
# The tree builder balances gated branches against free ones only coarsely.
# After the tree the clk registers arrived between 768 and 985 ps at the
# slow corner, 2,354 of them before 800 ps, and 7,094 endpoints missed hold,
# which hold repair after global route could not mend in 730 iterations.
# Each leaf driver whose registers arrive on average more than
# trim_tolerance ps before the target gets one delay buffer ahead of its
# clock input a round, until its mean comes within the tolerance. The target
# is near the latest arrival, since late branches cannot be made earlier
# here: with the 75th percentile as target (926 ps) the registers still
# spread from 897 to 1,018 ps, and 10,664 endpoints missed hold. Lanes are
# left to their own branch.
set trim_percentile 0.98
set trim_tolerance 8.0
set trim_rounds 16

proc leaf_groups {clock} {
  global lane_master
  set groups [dict create]
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {[get_property $cell ref_name] eq $lane_master} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} {
        continue
      }
      dict lappend groups [get_full_name $driver] $pin
    }
  }
  return $groups
}

proc group_mean {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  mean $arrivals
}

proc trim_skew {clock} {
  global trim_percentile trim_tolerance trim_rounds clock_delay_buffer dbu
  set arrivals [register_arrivals $clock]
  set target [lindex $arrivals [expr {int($trim_percentile * ([llength $arrivals] - 1))}]]
  set groups [leaf_groups $clock]
  set inserted 0
  for {set round 1} {$round <= $trim_rounds} {incr round} {
    set early 0
    dict for {driver pins} $groups {
      if {[group_mean $pins] >= $target - $trim_tolerance} {
        continue
      }
      incr early
      set inst [get_cells -of_objects [get_pins $driver]]
      set input {}
      foreach name {A CLK} {
        set pin [get_pins -quiet [get_full_name $inst]/$name]
        if {[llength $pin]} {
          set input $pin
          break
        }
      }
      if {$input eq {}} {
        continue
      }
      lassign [[sta::sta_to_db_pin $input] getAvgXY] - x y
      incr inserted
      insert_buffer -buffer_cell $clock_delay_buffer -net [get_full_name [get_nets -of_objects $input]] \
        -load_pins $input -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${clock}_trim_$inserted -net_name ${clock}_trim_net_$inserted
    }
    utl::info FLW 213 [format "%s skew trim round %d: %d of %d leaf drivers under %.1f ps" \
      $clock $round $early [dict size $groups] [expr {$target - $trim_tolerance}]]
    if {$early == 0} {
      break
    }
    estimate_parasitics -placement
  }
  set arrivals [register_arrivals $clock]
  utl::info FLW 214 [format "%s skew trim: %d delay buffers, target %.1f ps, registers now %.1f to %.1f ps, mean %.1f" \
    $clock $inserted $target [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals]]
}

trim_skew clk
detailed_placement
estimate_parasitics -placement

# Balance to the lanes
# A lane's flops see its pin's arrival plus the lane's own insertion, and
# the top's clk flops are brought to the same mean by delay stages at the
# root of their tree. ctrl_clk is brought to the clk flops' mean the same
# way, because every path between the two clocks is timed as synchronous.
set lane_insertion [lane_insertion_delay]
set lane_target [expr {[mean [lane_pin_arrivals]] + $lane_insertion}]
proc clk_arrivals {} {
  register_arrivals clk
}
proc ctrl_arrivals {} {
  register_arrivals ctrl_clk
}
if {[mean [clk_arrivals]] < $lane_target} {
  delay_tree $port_net [tree_roots $port_net] clk_delay $lane_target clk_arrivals
} else {
  set lane_root [get_pins lane_clock_root/A]
  proc lane_flop_arrivals {} {
    global lane_insertion
    set arrivals {}
    foreach arrival [lane_pin_arrivals] {
      lappend arrivals [expr {$arrival + $lane_insertion}]
    }
    return $arrivals
  }
  delay_tree $port_net $lane_root lane_clock_delay [mean [clk_arrivals]] lane_flop_arrivals
}
set control_net [[$block findBTerm ctrl_clk] getNet]
delay_tree $control_net [tree_roots $control_net] ctrl_clk_delay [mean [clk_arrivals]] ctrl_arrivals
detailed_placement
estimate_parasitics -placement

# Tree figures
foreach clock {clk ctrl_clk} {
  set arrivals [register_arrivals $clock]
  utl::info FLW 211 [format "%s register clock arrival at the slow corner: min %.1f, mean %.1f, max %.1f ps" \
    $clock [lindex $arrivals 0] [mean $arrivals] [lindex $arrivals end]]
}
set arrivals [lane_pin_arrivals]
utl::info FLW 212 [format "Lane clk pins at the slow corner: min %.1f, max %.1f ps, lane flops at about %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] [expr {[mean $arrivals] + $lane_insertion}]]
report_clock_skew

# Repair with the trees in place
# The SDC is read again with the trees marked built, so the clocks are
# propagated and port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_corner_slack "CTS, before repair"

# Setup first, then hold, each bounded. Hold is mended here on placement
# parasitics, where each repair is cheap; after global route, repair ran
# about ten seconds an iteration and only a short round follows there.
# Without the skew trim, 7,299 endpoints missed hold at this stage and
# repair stopped at the default buffer limit (RSZ-0060); hold buffers may
# now take up to half the cell count. Hold repair may not spend setup
# slack: with -allow_setup_violations it took the worst setup slack from
# -156 to -610 ps. Without it the slack still fell to -624 ps, through hold
# buffers on the scan input ports' nets.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -repair_tns 100 -max_buffer_percent 50 -max_iterations 1000 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corner_slack "CTS"
report_design_area

save_stage 10_cts
