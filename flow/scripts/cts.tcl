# Clock tree and repair at both corners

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

# Scan enable tree
# Under case analysis scan_en is a constant, which port buffering and
# electrical repair both pass over, so it reaches its 7,000 loads straight
# from the pin. The case analysis is lifted while it gets a buffer at the
# pin and a tree behind it.
unset_case_analysis [get_ports scan_en]
lassign [pin_center [$block findBTerm scan_en]] x y
insert_buffer -buffer_cell $port_buffer -net scan_en -buffer_name scan_en_buffer \
  -net_name scan_en_buffered -location [list [expr {double($x) / $dbu}] [expr {double([[$block getCoreArea] yMin]) / $dbu}]]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# SRAM clock pins off the net
# Left on it, the tree builder puts the SRAMs on a macro tree of their own,
# clocked well before the flops at no chosen offset. They are hung on their
# own branch once the register tree stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# Dummy loads would only add leakage, so the builder balances without them.
# Clusters are kept to 30 um, because at 50 um the flops in the SRAM
# channels got leaf buffers outside them and arrived 100 ps late.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register arrivals at the slow corner
proc flop_arrivals {} {
  set arrivals {}
  set flops [get_cells -filter "ref_name =~ SDF*" [all_registers -edge_triggered -cells]]
  foreach pin [get_pins -of_objects $flops -filter "is_clock"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  lsort -real $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set arrivals [flop_arrivals]
set flop_mean [mean $arrivals]

# SRAM branch
# The SRAMs are clocked about sram_lead ahead of the flops. That gives their
# inputs the 50 ps of hold that the macro needs at the fast corner, and the
# read data the same time back. It must stay well under the SRAM's access
# time (about 200 ps), or the read data would break hold at the read
# registers. Each SRAM gets a buffer beside its clock pin, because the pin
# alone loads 25 fF, and each pair of SRAMs a feed buffer placed at the tree
# net that it taps. The tree then sees one short stub. A long feed hung
# straight on a trunk net once moved every flop 28 ps later, and the late
# leaf nets near the SRAMs gave no lead at all.
set sram_lead 100.0
set stage_delay 45.0
set wire_rate 0.5
set sram_buffer BUFx8_ASAP7_75t_L
set feed_buffer BUFx12_ASAP7_75t_L

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/Y"]
  if {[llength $pin] == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend taps [list $net [get_property $pin arrival_max_rise] $x $y]
}
if {[llength $taps] == 0} {
  utl::error FLW 120 "No clock tree net to feed the SRAM branch from."
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

set sram_pins {}
foreach inst $srams {
  set box [[$inst findITerm clk] getBBox]
  lappend sram_pins [list [$box xMin] [$box yMin] $inst]
}
set feeds {}
set pair 0
foreach {first second} [lsort -integer -index 0 $sram_pins] {
  set feed_net [clock_net sram_clock_feed_$pair]
  foreach entry [list $first $second] {
    lassign $entry x y inst
    regexp {\[(\d+)\\?\]} [$inst getName] - bank
    set buffer [odb::dbInst_create $block [$db findMaster $sram_buffer] sram_clock_buffer_$bank]
    $buffer setLocation $x [expr {$y - round(1.0 * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed_net
    set net [clock_net sram_clock_$bank]
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
  }
  set feed [odb::dbInst_create $block [$db findMaster $feed_buffer] sram_clock_feed_buffer_$pair]
  [$feed findITerm Y] connect $feed_net
  lappend feeds [list $feed [expr {([lindex $first 0] + [lindex $second 0]) / 2}] \
    [expr {([lindex $first 1] + [lindex $second 1]) / 2}] [lindex $first 2] [lindex $second 2]]
  incr pair
}
global_connect

# Taps
# A branch's delay is taken as two buffer stages plus a rate for each micron
# of feed. The first pass guesses the rate, and the second uses the rate that
# the first measured.
foreach pass {1 2} {
  set target [expr {$flop_mean - $sram_lead}]
  set chosen {}
  foreach feed $feeds {
    lassign $feed buffer x y
    set best {}
    set best_cost {}
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
      set cost [expr {abs($arrival + $stage_delay + $wire_rate * $distance - $target)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [concat $tap [list $distance]]
        set best_cost $cost
      }
    }
    lassign $best net arrival tap_x tap_y distance
    $buffer setLocation $tap_x $tap_y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    lappend chosen [list $arrival $distance]
  }
  detailed_placement
  estimate_parasitics -placement

  set wire 0.0
  set length 0.0
  foreach feed $feeds tap $chosen {
    lassign $tap arrival distance
    set arrivals {}
    foreach inst [lrange $feed 3 4] {
      lappend arrivals [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
    }
    set wire [expr {$wire + [mean $arrivals] - $arrival - $stage_delay}]
    set length [expr {$length + $distance}]
    if {$pass == 2} {
      utl::info FLW 121 [format "%s fed from %s, %.0f um away, SRAM clock %.1f ps" \
        [[lindex $feed 0] getName] [[[[lindex $feed 0] findITerm A] getNet] getName] $distance [mean $arrivals]]
    }
  }
  if {$length > 0} {
    set wire_rate [expr {max(0.0, $wire / $length)}]
  }
}

# Scan chains
# Chains are stitched only now, so that they can follow the tree's leaves.
source flow/scripts/scan_stitch.tcl
detailed_placement
estimate_parasitics -placement

# Tree figures
set arrivals [flop_arrivals]
set flop_mean [mean $arrivals]
utl::info FLW 122 [format "Flop clock arrival at the slow corner: min %.1f, mean %.1f, max %.1f ps" \
  [lindex $arrivals 0] $flop_mean [lindex $arrivals end]]
foreach inst $srams {
  set arrival [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
  utl::info FLW 123 [format "%s clock %.1f ps, %.1f ps ahead of the flops' mean" \
    [$inst getName] $arrival [expr {$flop_mean - $arrival}]]
}
report_clock_skew

# Repair with the tree in place
# The SDC is read again with the tree marked built, so the clock is
# propagated and port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_corner_slack "CTS, before repair"

repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corner_slack "CTS"
report_design_area

save_stage 10_cts
