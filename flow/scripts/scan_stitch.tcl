# Scan chains stitched by location and clock leaf
#
# Sourced by the clock tree stage once the tree stands.

set max_chain_length 225

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock leaf
# The lane has rising-edge flops on clk only, so a chain needs no lockup
# latch. A falling-edge flop would need one and stops the stage.
set leaves [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} {
    utl::error FLW 110 "[$inst getName] is a falling-edge scan flop, which these chains do not take."
  }
  if {[string match SDFH* $master]} {
    dict lappend leaves [[$inst findITerm CLK] getNet] [concat [list $inst] [center $inst]]
    incr flop_count
  }
}

# Scan ports, west to east
set chains {}
foreach term [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$term getName] - index]} {
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$output eq "NULL"} {
      utl::error FLW 111 "[$term getName] has no scan_out partner."
    }
    lappend chains [list [lindex [pin_center $term] 0] $index $term $output]
  }
}
set chains [lsort -integer -index 0 $chains]
set chain_count [llength $chains]
if {$chain_count == 0} {
  utl::error FLW 112 "$design has no scan_in ports."
}
set longest [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$longest > $max_chain_length} {
  utl::error FLW 113 "$flop_count flops in $chain_count chains give $longest a chain, over $max_chain_length."
}

# Old scan outputs
# Synthesis ties every scan_out to one constant net. The ports leave it, and
# the tie cell goes with the net once nothing else reads it.
set old_nets {}
foreach chain $chains {
  set output [lindex $chain 3]
  set net [$output getNet]
  if {$net ne "NULL"} {
    $output disconnect
    if {$net ni $old_nets} {
      lappend old_nets $net
    }
  }
}
foreach net $old_nets {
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

# Leaves west to east
# A link between flops of two leaves carries the skew between them, and at
# the fast corner a third of such links broke hold, while links within a
# leaf kept 10 ps or more. Chains therefore take whole leaves where they
# can, and go from the latest leaf to the earliest, so that every link
# between leaves gains the skew instead of losing it.
set groups {}
dict for {net members} $leaves {
  set x 0
  set y 0
  set arrival 0.0
  foreach member $members {
    incr x [lindex $member 1]
    incr y [lindex $member 2]
    set arrival [expr {$arrival + [get_property [get_pins "[[lindex $member 0] getName]/CLK"] arrival_max_rise]}]
  }
  set count [llength $members]
  lappend groups [list [expr {$x / $count}] [expr {$arrival / $count}] $members]
}
set groups [lsort -integer -index 0 $groups]

# Nearest-neighbour walk through one leaf, from a point
proc walk {members x y} {
  set order {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance {}
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    lappend order $member
    set members [lreplace $members $best $best]
    lassign $member - x y
  }
  return $order
}

# Port buffers
# Every scan port gets a buffer at its pin, like the functional ports.
set buffer_master [[ord::get_db] findMaster $port_buffer]
proc port_buffer {name term} {
  global block buffer_master
  lassign [pin_center $term] x y
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitching
# Leaves are dealt to the chains west to east, equal numbers of flops to a
# chain, splitting a leaf only at a chain's boundary.
set record [open $report_dir/scan_chains.txt w]
set scan_wire 0
set position 0
set pending {}
foreach chain $chains {
  lassign $chain - index input output
  set size [expr {$flop_count / $chain_count + ($position < $flop_count % $chain_count)}]
  incr position

  set taken {}
  set count 0
  while {$count < $size} {
    if {[llength $pending] == 0} {
      set pending [lindex $groups 0]
      set groups [lrange $groups 1 end]
    }
    lassign $pending x arrival members
    set room [expr {$size - $count}]
    if {[llength $members] <= $room} {
      lappend taken $pending
      incr count [llength $members]
      set pending {}
    } else {
      set members [lsort -integer -index 1 $members]
      lappend taken [list $x $arrival [lrange $members 0 [expr {$room - 1}]]]
      set pending [list $x $arrival [lrange $members $room end]]
      incr count $room
    }
  }
  lassign [pin_center $input] x y
  set order {}
  foreach group [lsort -real -decreasing -index 1 $taken] {
    foreach member [walk [lindex $group 2] $x $y] {
      lappend order [lindex $member 0]
      set scan_wire [expr {$scan_wire + abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      lassign $member - x y
    }
  }

  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$input getName]]
    $input connect $port_net
  }
  set buffer [port_buffer scan_in_buffer_$index $input]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $previous

  set names {}
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    lappend names [string map {\\ {}} [$flop getName]]
  }

  set buffer [port_buffer scan_out_buffer_$index $output]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block [$output getName]]
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net

  # Every scan flop gives QN, so a chain inverts once a flop. Names are
  # written as in the netlist, without the database's escapes.
  set length [llength $names]
  puts $record "chain $index -> scan_out\[$index\] $length flops, $length inversions: [join $names]"
}
close $record
utl::info FLW 114 [format "%d flops in %d chains of at most %d, %.0f um between flops, order in %s" \
  $flop_count $chain_count $longest [expr {double($scan_wire) / [$block getDbUnitsPerMicron]}] $report_dir/scan_chains.txt]

global_connect
