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

# Clock gates by SRAM column
# Registers of one gate in different SRAM columns are joined only over the
# banks or round through the logic band. The tree builder counts a straight
# wire, but the router went round: the ingress copy's branch net to
# channels 0 and 2 got 452 um of wire for 184 um of pins and 389 ps of slew.
# The registers of each column but the fullest get a copy of the gate among
# them; those in the band stay with the original.
set band_top {}
set column_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend column_edges [$box xMax]
    if {$band_top eq {} || [$box yMin] < $band_top} {
      set band_top [$box yMin]
    }
  }
}

foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set columns [dict create]
  foreach iterm [$gated_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {[$iterm isOutputSignal] || $y < $band_top} {
      continue
    }
    set column 0
    foreach edge $column_edges {
      if {$x >= $edge} {
        incr column
      }
    }
    dict lappend columns $column $iterm
  }
  set kept {}
  dict for {column iterms} $columns {
    if {$kept eq {} || [llength $iterms] > [llength [dict get $columns $kept]]} {
      set kept $column
    }
  }
  dict for {column iterms} $columns {
    if {$column == $kept} {
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_column_$column"]
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] ne "NULL" && $pin ne "GCLK"} {
        [$copy findITerm $pin] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_column_$column"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
    }
    $copy setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $copy setPlacementStatus PLACED
    utl::info FLW 115 "[$copy getName] clocks [llength $iterms] registers in SRAM column $column."
  }
}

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
# channels got leaf buffers outside them and arrived 100 ps late. The clock
# gates, which the builder clusters as macros, are held to the same 30 um:
# at its own 168 um one net fed gates in two SRAM columns. Leaves are held
# to 20 registers, because the builder chose 30 itself, and one such leaf of
# the decrypt block reached 69.5 ps of slew at TT after routing.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -sink_clustering_size 20 \
  -repair_clock_nets -macro_clustering_max_diameter 30 -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers on branch nets
# A register left alone in its cluster hangs straight on a branch net, one
# stage ahead of its neighbours and on that net's slew (ingress_row[4] on
# clknet_3_6_0_clk_regs: 38 ps early at the tree, 74.6 ps of slew at TT
# after routing). Such registers get a leaf buffer of their own.
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set hung 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDF* $master]} {
      lappend registers $iterm
    } elseif {[lsearch -exact $clock_buffers $master] >= 0 || [string match ICG* $master]} {
      incr branches
    }
  }
  if {$branches == 0 || [llength $registers] == 0} {
    continue
  }
  set pins {}
  set x 0
  set y 0
  foreach iterm $registers {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [$iterm getAvgXY] - pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  incr hung [llength $registers]
  insert_buffer -buffer_cell $clock_leaf_buffer -net [$net getName] -load_pins $pins \
    -location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]] \
    -buffer_name clock_leaf_$hung -net_name clock_leaf_net_$hung
}
utl::info FLW 116 "$hung registers on branch nets given a leaf buffer."
estimate_parasitics -placement

# SRAM branch
# Each SRAM gets a buffer beside its clock pin, because the pin alone loads
# 25 fF, and each pair of SRAMs a feed buffer placed at the tree net that it
# taps. The tree then sees one short stub. A long feed hung straight on a
# trunk net once moved every flop 28 ps later, and the late leaf nets near
# the SRAMs gave no lead at all.
source flow/scripts/sram_clock.tcl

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
  lassign $first x y
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  incr pair
}
global_connect

tap_sram_feeds {} {
  detailed_placement
  estimate_parasitics -placement
}

# Scan chains
# Chains are stitched only now, so that they can follow the tree's leaves.
source flow/scripts/scan_stitch.tcl
detailed_placement
estimate_parasitics -placement

# Tree figures
report_sram_clocks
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
