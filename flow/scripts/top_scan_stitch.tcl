# Top scan chains by clock and location
#
# Sourced by the top's clock tree stage once the trees stand. Bits below
# top_chain_first belong to the lanes' chains and are left alone.

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock
# The scan port registers are plain flops and stay out of every chain.
set control_flops [dict create]
foreach cell [all_registers -clock ctrl_clk -edge_triggered -cells] {
  dict set control_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set members [dict create clk {} ctrl_clk {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} {
    utl::error FLW 220 "[$inst getName] is a falling-edge scan flop, which these chains do not take."
  }
  if {[string match SDFH* $master]} {
    set clock [expr {[dict exists $control_flops [$inst getName]] ? "ctrl_clk" : "clk"}]
    dict lappend members $clock $inst
  }
}

# Chains by clock
# ctrl_clk takes as few chains as hold its flops, from the lowest top bit up,
# and clk the rest.
set ports {}
for {set index $top_chain_first} {$index < $top_chain_first + $top_chain_count} {incr index} {
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 221 "No scan_in or scan_out port for bit $index."
  }
  lappend ports [list $index $input $output]
}
set control_count [llength [dict get $members ctrl_clk]]
set control_chains [expr {max(1, ($control_count + $max_chain_length - 1) / $max_chain_length)}]
set chain_ports [dict create ctrl_clk [lrange $ports 0 [expr {$control_chains - 1}]] \
  clk [lrange $ports $control_chains end]]
dict for {clock flops} $members {
  set count [llength $flops]
  set chains [llength [dict get $chain_ports $clock]]
  set longest [expr {($count + $chains - 1) / $chains}]
  if {$longest > $max_chain_length} {
    utl::error FLW 222 "$count $clock flops in $chains chains give $longest a chain, over $max_chain_length."
  }
}

# Old scan outputs
# Synthesis ties every top scan_out to a constant. The ports leave it, and
# a tie cell goes with its net once nothing else reads it.
proc drop_dead_net {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
foreach port $ports {
  set output [lindex $port 2]
  set net [$output getNet]
  if {$net ne "NULL"} {
    $output disconnect
    drop_dead_net $net
  }
}

# Port buffers
# Each goes at the spine's end on its pin's side, inside the spine. A
# scan_in buffer takes the row of the chain's first flop, and a scan_out
# buffer the spine row nearest its pin. In the last flop's row a BUFx2
# drove up to 173 um of routed wire to its pin.
set buffer_master [$db findMaster $port_buffer]
proc spine_row {y} {
  global spine_low spine_high dbu
  expr {min(max($y, $spine_low), $spine_high - 2 * $dbu)}
}

proc port_buffer {name term y} {
  global block buffer_master core dbu
  set y [spine_row $y]
  lassign [pin_center $term] x
  if {$x < [$core xMin] + [$core dx] / 2} {
    set x [expr {[$core xMin] + round(1.0 * $dbu)}]
  } else {
    set x [expr {[$core xMax] - round(2.0 * $dbu)}]
  }
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Repeaters on a long run
# A chain whose last flop lies far from the east edge, such as the ctrl_clk
# chain at the west end, gets a repeater every scan_repeater_spacing on its
# way to the scan_out buffer. Unbuffered, such a run missed the shift mode's
# output budget by 3.7 ns.
proc repeat {net from to y name} {
  global block db dbu scan_repeater scan_repeater_spacing
  set steps [expr {int(abs($to - $from) / ($scan_repeater_spacing * $dbu))}]
  set master [$db findMaster $scan_repeater]
  set y [spine_row $y]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from + ($to - $from) * $step / ($steps + 1)}]
    set buffer [odb::dbInst_create $block $master ${name}_$step]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$step]
    [$buffer findITerm Y] connect $net
  }
  return $net
}

# Nearest-neighbour walk through one leaf's flops
proc walk_leaf {members x y} {
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance {}
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order $member
    lassign $member - x y
  }
  return $order
}

# One clock's leaves in scan order
# Leaves are taken whole, west to east, each walked from its westmost flop.
# A link inside a leaf shares the clock path down to the leaf's driver, so
# the 5% derate is charged only on the leaf wire. Chains cut across the
# spine in thin bands took one flop from each leaf in turn, and 2,924 of
# their links missed hold at the slow corner, with a median of -142 ps of
# clock skew, most of it the derate on two separate 970 ps paths.
proc scan_leaves {flops} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] [concat [list $inst] [center $inst]]
  }
  set placed {}
  dict for {net members} $leaves {
    set x 0
    foreach member $members {
      incr x [lindex $member 1]
    }
    lappend placed [list [expr {$x / [llength $members]}] $members]
  }
  set order {}
  foreach leaf [lsort -integer -index 0 $placed] {
    set members [lsort -integer -index 1 [lindex $leaf 1]]
    lassign [lindex $members 0] - x y
    lappend order [walk_leaf $members $x $y]
  }
  return $order
}

# Stitching
# The scan inputs are on the west edge and the outputs on the east edge, so
# each chain runs the spine's length once. Leaves are dealt in scan order,
# each whole to the chain that holds the fewest flops so far, so every
# chain collects leaves from the west end to the east end and its links
# between leaves stay short. Chains that took a run of neighbouring leaves
# each were fed and drained over runs of up to 1,000 um, which missed setup
# by 812 ps in functional mode, and leaves dealt with those of their clock
# gate kept together gave links of up to 500 um (-681 ps).
set record [open $report_dir/scan_chains.txt w]
set scan_wire 0
set report_lines {}
dict for {clock flops} $members {
  set clock_ports [dict get $chain_ports $clock]
  set chain_count [llength $clock_ports]
  set bands [lrepeat $chain_count {}]
  foreach leaf [scan_leaves $flops] {
    set fewest 0
    for {set chain 1} {$chain < $chain_count} {incr chain} {
      if {[llength [lindex $bands $chain]] < [llength [lindex $bands $fewest]]} {
        set fewest $chain
      }
    }
    lset bands $fewest [concat [lindex $bands $fewest] $leaf]
  }
  set longest 0
  foreach port $clock_ports band $bands {
    lassign $port index input output

    set order {}
    lassign [lindex $band 0] - x y
    foreach member $band {
      lappend order [lindex $member 0]
      set scan_wire [expr {$scan_wire + abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      lassign $member - x y
    }

    set port_net [$input getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block [$input getName]]
      $input connect $port_net
    }
    set buffer [port_buffer scan_in_buffer_$index $input [lindex $band 0 2]]
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm Y] connect $previous

    set names {}
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      set old [$scan_input getNet]
      $scan_input disconnect
      if {$old ne "NULL"} {
        drop_dead_net $old
      }
      $scan_input connect $previous
      set output_pin [$flop findITerm QN]
      set previous [$output_pin getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_link_[$flop getId]]
        $output_pin connect $previous
      }
      lappend names [string map {\\ {}} [$flop getName]]
    }

    set buffer [port_buffer scan_out_buffer_$index $output [lindex [pin_center $output] 1]]
    set previous [repeat $previous [lindex $band end 1] [lindex [$buffer getLocation] 0] \
      [lindex $band end 2] scan_repeater_$index]
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block [$output getName]]
    [$buffer findITerm Y] connect $port_net
    $output connect $port_net

    # Every scan flop gives QN, so a chain inverts once a flop. Names are
    # written as in the netlist, without the database's escapes.
    set length [llength $names]
    set longest [expr {max($longest, $length)}]
    puts $record "chain $index ($clock) -> scan_out\[$index\] $length flops, $length inversions: [join $names]"
  }
  if {$longest > $max_chain_length} {
    utl::error FLW 224 "A $clock chain holds $longest flops, over $max_chain_length."
  }
  lappend report_lines [format "%d %s flops in %d chains of at most %d" [llength $flops] $clock $chain_count $longest]
}
close $record
utl::info FLW 223 [format "%s, %.0f um between flops, order in %s" [join $report_lines {; }] \
  [expr {double($scan_wire) / $dbu}] $report_dir/scan_chains.txt]

global_connect
