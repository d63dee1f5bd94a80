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
# Each goes at the spine's end on its pin's side, in the row of the chain's
# first or last flop.
set buffer_master [$db findMaster $port_buffer]
proc port_buffer {name term y} {
  global block buffer_master core dbu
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
# way there. Timing repair's own buffering left -352 ps at scan_out[288].
proc repeat {net from to y name} {
  global block db dbu scan_repeater scan_repeater_spacing
  set steps [expr {int(abs($to - $from) / ($scan_repeater_spacing * $dbu))}]
  set master [$db findMaster $scan_repeater]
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

# Band order, one clock leaf after the other
proc order_band {members} {
  set leaves [dict create]
  foreach member $members {
    dict lappend leaves [[[lindex $member 0] findITerm CLK] getNet] $member
  }
  set groups {}
  dict for {net leaf} $leaves {
    set x 0
    foreach member $leaf {
      incr x [lindex $member 1]
    }
    lappend groups [list [expr {$x / [llength $leaf]}] [lsort -integer -index 1 $leaf]]
  }
  set order {}
  foreach group [lsort -integer -index 0 $groups] {
    lappend order {*}[lindex $group 1]
  }
  return $order
}

# Stitching
# The scan inputs are on the west edge and the outputs on the east edge, so
# each chain runs the spine's length once. A clock's flops are cut into as
# many horizontal bands as it has chains, equal numbers of flops to a band,
# and each band is stitched west to east. Chains dealt by x slices instead
# needed a wire from the west edge to their slice and another on to the
# east edge, up to 1,000 um from a port buffer (-3.7 ns at scan_out[291]).
# A band takes one clock leaf after the other, west to east, because a band
# stitched by x alone wove between leaves, and 3,964 of its links then
# missed hold at the fast corner.
set record [open $report_dir/scan_chains.txt w]
set scan_wire 0
set report_lines {}
dict for {clock flops} $members {
  set placed {}
  foreach inst $flops {
    lappend placed [concat [list $inst] [center $inst]]
  }
  set placed [lsort -integer -index 2 $placed]
  set flop_count [llength $placed]
  set clock_ports [dict get $chain_ports $clock]
  set chain_count [llength $clock_ports]
  set first 0
  set longest 0
  set position 0
  foreach port $clock_ports {
    lassign $port index input output
    set size [expr {$flop_count / $chain_count + ($position < $flop_count % $chain_count)}]
    incr position
    set band [order_band [lrange $placed $first [expr {$first + $size - 1}]]]
    incr first $size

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

    set buffer [port_buffer scan_out_buffer_$index $output [lindex $band end 2]]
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
  lappend report_lines [format "%d %s flops in %d chains of at most %d" $flop_count $clock $chain_count $longest]
}
close $record
utl::info FLW 223 [format "%s, %.0f um between flops, order in %s" [join $report_lines {; }] \
  [expr {double($scan_wire) / $dbu}] $report_dir/scan_chains.txt]

global_connect
