# Top clock trees, scan chains and repair at both corners

source flow/scripts/route_settings.tcl
load_corners 8_dplace
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_sdc $sdc_file
set_dont_use $dont_use_cells
allow_scan_flop_sizing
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
repair_design -max_wire_length $max_wire_length
unset_dont_touch [get_nets {clk ctrl_clk}]
set_case_analysis 0 [get_ports scan_en]

# Lane clock pins off the net
# The builder would put the lanes on a macro tree of its own and balance it
# only coarsely against the registers, so the lanes get branches of the
# trunk below instead.
set lane_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    [$inst findITerm clk] disconnect
    lappend lane_insts $inst
  }
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {name x y input output} {
  global db block clock_root_buffer
  set master [$db findMaster $clock_root_buffer]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Trunk
# The spine is split in halves, quarters and eighths, with one buffer at
# the middle of each part, so that every tap sees the same path. The lanes'
# clk pins stand at the quarters' middles on both edges of the spine, and
# each pair gets a buffer of its own on the half's net. The registers'
# delay goes ahead of a second buffer at each half's middle, which drives
# the quarters, so that the lanes and the registers share the path down to
# the halves and no delay cell drives a long run.
# Every run along the spine gets a repeater at least every trunk_spacing
# um. The spine's layers are full, so global routing took the trunk's
# 135 um runs from layer to layer at almost every gcell, M2 included: on
# its parasitics one run took 137 ps where placement had estimated 31, and
# registers ended 607 to 974 ps and lane pins 392 to 540 ps against 760 to
# 796 and 437 at the tree stage. Short runs keep such detours small.
set trunk_spacing 45.0
set port_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set trunk_y $spine_middle
set core_low [$core xMin]
set core_width [$core dx]
proc part_middle {index count} {
  global core_low core_width
  expr {$core_low + round((2 * $index + 1) * $core_width / (2.0 * $count))}
}

# Repeaters from one trunk buffer towards the next, evenly spaced and none
# further apart than trunk_spacing; returns the net that the next buffer
# takes as its input.
proc trunk_run {input from to name} {
  global dbu trunk_y trunk_spacing
  set steps [expr {max(1, int(ceil(abs($to - $from) / ($trunk_spacing * $dbu))))}]
  set net $input
  for {set step 1} {$step < $steps} {incr step} {
    set output [clock_net ${name}_${step}_net]
    clock_buffer ${name}_$step [expr {$from + ($to - $from) * $step / $steps}] $trunk_y $net $output
    set net $output
  }
  return $net
}

set root_net [clock_net clock_root_net]
clock_buffer clock_root [part_middle 0 1] $trunk_y $port_net $root_net
set tap_nets {}
foreach half {0 1} {
  set run_net [trunk_run $root_net [part_middle 0 1] [part_middle $half 2] clock_half_${half}_repeater]
  set half_net [clock_net clock_half_${half}_net]
  clock_buffer clock_half_$half [part_middle $half 2] $trunk_y $run_net $half_net
  set register_net [clock_net clock_half_${half}_registers_net]
  clock_buffer clock_half_${half}_registers [part_middle $half 2] $trunk_y $half_net $register_net
  foreach quarter [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set run_net [trunk_run $half_net [part_middle $half 2] [part_middle $quarter 4] lane_clock_${quarter}_repeater]
    set lane_net [clock_net lane_clock_${quarter}_net]
    clock_buffer lane_clock_$quarter [part_middle $quarter 4] $trunk_y $run_net $lane_net
    set run_net [trunk_run $register_net [part_middle $half 2] [part_middle $quarter 4] clock_quarter_${quarter}_repeater]
    set quarter_net [clock_net clock_quarter_${quarter}_net]
    clock_buffer clock_quarter_$quarter [part_middle $quarter 4] $trunk_y $run_net $quarter_net
    foreach eighth [list [expr {2 * $quarter}] [expr {2 * $quarter + 1}]] {
      set run_net [trunk_run $quarter_net [part_middle $quarter 4] [part_middle $eighth 8] clock_tap_${eighth}_repeater]
      set tap_net [clock_net clock_tap_${eighth}_net]
      clock_buffer clock_tap_$eighth [part_middle $eighth 8] $trunk_y $run_net $tap_net
      lappend tap_nets $tap_net
    }
  }
}

# Lane pins to the nearest lane buffer, registers and clock gates to the
# nearest tap
foreach inst $lane_insts {
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set quarter [expr {min(3, max(0, int(4.0 * ($x - $core_low) / $core_width)))}]
  [$inst findITerm clk] connect [$block findNet lane_clock_${quarter}_net]
}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set eighth [expr {min(7, max(0, int(8.0 * ($x - $core_low) / $core_width)))}]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $eighth]
}

# ctrl_clk run
# Its 55 flops sit at the spine's west end, 500 um from the port, so the
# port net gets repeaters at the clk trunk's spacing on its way there.
proc repeater_run {input from to name spacing} {
  global dbu trunk_y
  set steps [expr {max(1, int(ceil(abs($to - $from) / ($spacing * $dbu))))}]
  set net $input
  for {set step 0} {$step <= $steps} {incr step} {
    set output [clock_net ${name}_[expr {$step + 1}]_net]
    clock_buffer ${name}_[expr {$step + 1}] [expr {$from + ($to - $from) * $step / $steps}] $trunk_y $net $output
    set net $output
  }
  return $net
}
set control_net [[$block findBTerm ctrl_clk] getNet]
set control_sinks {}
set x 0
foreach iterm [$control_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend control_sinks $iterm
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set control_tail [repeater_run $control_net [part_middle 0 1] [expr {$x / [llength $control_sinks]}] \
  control_clock_repeater $trunk_spacing]
foreach iterm $control_sinks {
  $iterm disconnect
  $iterm connect $control_tail
}

# Trees below the taps
# Gated nets are listed too, since the builder gives a net behind a clock
# gate a tree only when it is listed. The names keep their escaped
# brackets, so they are joined as a plain string and not passed as a list.
set tree_nets {}
foreach net $tap_nets {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# The tree is built without non-default rules. With double spacing on the
# roots, global routing in the spine's crowded east end dropped the rule of
# one clock net at a time (GRT-0273) and began its rounds again each time,
# so the stage never ended. Leaves take BUFx12: with BUFx8 the worst clock
# pin slew at the typical corner was 66 ps. The builder's net repair stays
# off, since it inserted SLVT buffers (BUFx16f) into the tree.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $clock_buffers \
  -root_buf $clock_root_buffer -sink_clustering_buffer $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_max_diameter 30 \
  -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

proc lane_pin_arrivals {} {
  global lane_insts
  set arrivals {}
  foreach inst $lane_insts {
    lappend arrivals [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
  }
  lsort -real $arrivals
}

# Delay stages ahead of a tree
# Buffers go one at a time between a net and the loads given, each stage
# next to the last at the location given, until the mean arrival that the
# measure gives is within half a stage of the target.
proc delay_tree {net loads location name target measure} {
  global clock_delay_buffer
  set net [$net getName]
  set stages 0
  set now [mean [{*}$measure]]
  while {$now < $target - 12.0 && $stages < 40} {
    incr stages
    insert_buffer -buffer_cell $clock_delay_buffer -net $net -load_pins $loads \
      -location $location -buffer_name ${name}_$stages -net_name ${name}_net_$stages
    set net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
    estimate_parasitics -placement
    set now [mean [{*}$measure]]
  }
  utl::info FLW 210 [format "%s: %d delay stages, mean arrival %.1f ps against %.1f ps" \
    $name $stages $now $target]
}

proc location_of {inst_name} {
  global dbu
  lassign [[[ord::get_db_block] findInst $inst_name] getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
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
repair_design -max_wire_length $max_wire_length
foreach net $clock_nets {
  $net setDoNotTouch 0
}
detailed_placement
estimate_parasitics -placement

# Skew trim: flow/scripts/top_clock_trim.tcl
source flow/scripts/top_clock_trim.tcl

# Branch trim
# Before the trims, the registers under the taps without clock gates came
# out about 70 ps before the gated ones, and the leaf trim alone took 958
# delay buffers. A tap, or failing that a branch right below it, whose
# latest register would stay within the trim tolerance over the target
# with one more stage takes that stage ahead of it a round, so that the
# whole branch shares it. The leaf trim then mends what is left.
set branch_stage 25.0

proc branch_pins {inst} {
  global lane_master
  set pins {}
  set stack [list $inst]
  while {[llength $stack]} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        lappend stack $load
      } elseif {$master ne $lane_master} {
        lappend pins [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc pin_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc branch_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  get_pins "[$inst getName]/[[$input getMTerm] getName]"
}

proc trim_branches {clock} {
  global block trim_percentile trim_tolerance trim_rounds branch_stage clock_delay_buffer dbu
  set arrivals [register_arrivals $clock]
  utl::info FLW 215 [format "%s before the trims: registers %.1f to %.1f ps, mean %.1f" \
    $clock [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals]]
  set target [lindex $arrivals [expr {int($trim_percentile * ([llength $arrivals] - 1))}]]
  set limit [expr {$target + $trim_tolerance - $branch_stage}]
  set branches {}
  for {set eighth 0} {$eighth < 8} {incr eighth} {
    set tap [$block findInst clock_tap_$eighth]
    set children {}
    foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
        lappend children [list $load [branch_pins $load]]
      }
    }
    lappend branches [list $tap [branch_pins $tap] $children]
  }
  set inserted 0
  for {set round 1} {$round <= $trim_rounds} {incr round} {
    set early 0
    foreach branch $branches {
      lassign $branch tap pins children
      if {[tcl::mathfunc::max {*}[pin_arrivals $pins]] < $limit} {
        set candidates [list $tap]
      } else {
        set candidates {}
        foreach child $children {
          lassign $child load pins
          if {[llength $pins] && [tcl::mathfunc::max {*}[pin_arrivals $pins]] < $limit} {
            lappend candidates $load
          }
        }
      }
      foreach inst $candidates {
        incr early
        incr inserted
        set input [branch_input $inst]
        lassign [[sta::sta_to_db_pin $input] getAvgXY] - x y
        insert_buffer -buffer_cell $clock_delay_buffer -net [get_full_name [get_nets -of_objects $input]] \
          -load_pins $input -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name ${clock}_branch_trim_$inserted -net_name ${clock}_branch_trim_net_$inserted
      }
    }
    utl::info FLW 216 [format "%s branch trim round %d: %d branches with every register under %.1f ps" \
      $clock $round $early $limit]
    if {$early == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

trim_branches clk
trim_skew clk
detailed_placement
estimate_parasitics -placement

# Balance to the lanes
# A lane's flops see its pin's arrival plus the lane's own insertion. Each
# half's registers are brought to the mean of that by delay stages ahead
# of the half's register buffer, or, should they already be later, that
# half's lane buffers get the stages. ctrl_clk is brought to the
# clk registers' mean the same way at its port, because every path between
# the two clocks is timed as synchronous.
set lane_insertion [lane_insertion_delay]
set lane_target [expr {[mean [lane_pin_arrivals]] + $lane_insertion}]

set half_pins {}
foreach half {0 1} {
  lappend half_pins [branch_pins [$block findInst clock_half_${half}_registers]]
}

proc lane_flop_arrivals {half} {
  global lane_insts lane_insertion
  set arrivals {}
  foreach inst $lane_insts {
    set net [[$inst findITerm clk] getNet]
    if {[$net getName] in [list lane_clock_[expr {2 * $half}]_net lane_clock_[expr {2 * $half + 1}]_net]} {
      lappend arrivals [expr {[get_property [get_pins "[$inst getName]/clk"] arrival_max_rise] + $lane_insertion}]
    }
  }
  return $arrivals
}

foreach half {0 1} pins $half_pins {
  if {[mean [pin_arrivals $pins]] < $lane_target} {
    delay_tree [$block findNet clock_half_${half}_net] [list [get_pins clock_half_${half}_registers/A]] \
      [location_of clock_half_$half] \
      clock_half_${half}_delay $lane_target [list pin_arrivals $pins]
  } else {
    set lane_loads {}
    foreach iterm [[$block findNet clock_half_${half}_net] getITerms] {
      if {[$iterm isInputSignal] && [string match lane_clock_* [[$iterm getInst] getName]]} {
        lappend lane_loads [get_pins "[[$iterm getInst] getName]/A"]
      }
    }
    delay_tree [$block findNet clock_half_${half}_net] $lane_loads [location_of clock_half_$half] \
      lane_clock_${half}_delay [mean [pin_arrivals $pins]] [list lane_flop_arrivals $half]
  }
}
delay_tree $control_net [list [get_pins control_clock_repeater_1/A]] [location_of control_clock_repeater_1] \
  ctrl_clk_delay [mean [register_arrivals clk]] [list register_arrivals ctrl_clk]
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
# Hold buffers may take up to half the cell count. Hold repair may not
# spend setup slack: with -allow_setup_violations it took the worst setup
# slack from -156 to -610 ps.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Input port nets are held through hold repair, so that its buffers go
# behind the port buffers. Left free, it put a BUFx2 at the pin end of a
# scan input's 300 um run, and setup at the scan input stages fell to
# -562 ps at the slow corner and -300 ps at the fast one.
set port_nets {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] ne "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}

# At 1,000 iterations hold repair stopped with 255 endpoints still missing
# at the slow corner, most of them scan and receive inputs with about 300 ps
# of setup slack; 3,000 closed them all.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -repair_tns 100 -max_buffer_percent 50 -max_iterations 3000 -verbose
foreach net $port_nets {
  $net setDoNotTouch 0
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corner_slack "CTS"
report_design_area

save_stage 10_cts
