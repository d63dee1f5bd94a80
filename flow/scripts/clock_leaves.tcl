# Slow clock leaves on a routed level
#
# The global router holds only the tree's inner nets to the clock layers;
# a leaf net, which drives registers alone, is routed among the signal
# nets. In the lane's crowded band below SRAM pairs 1 and 2 such leaves
# went to M2 and M3 (clknet_3_3_0_u_staging/u_buffer.gated_clk: 48 of its
# 139 global-route guides on M2 and 40 on M3) and sign-off read up to
# 192 ps of clock slew at TT there, against 60.
#
# Each leaf net whose worst register clock pin slews more than
# clock_leaf_slew_limit ps at the slow corner has its registers split into
# clusters of at most clock_leaf_cluster_size registers within
# clock_leaf_cluster_reach um of a seed, the seed being the register
# farthest from the driver that no cluster holds yet, and each cluster
# gets a leaf buffer at its centre, and the leaf's own buffer is taken out,
# the cluster buffers hanging on its input net. A net whose registers form one cluster
# is left as it is unless it slews more than clock_leaf_single_limit ps,
# since its buffer would only make its registers later: on the lane,
# g_bank[5]'s leaf of seven registers (61.6 ps at SS, 56.5 at TT) would
# have moved them 19 ps later, and they already set its port register
# skew.
# Timing repair after it mends the hold and setup that the changed
# arrivals bring.

set clock_leaf_slew_limit 60.0
set clock_leaf_single_limit 70.0
set clock_leaf_cluster_size 8
set clock_leaf_cluster_reach 12.0
set clock_leaf_eco_buffer BUFx8_ASAP7_75t_L

proc manhattan_um {a b} {
  global dbu
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}
}

proc tree_input_iterm {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc split_clock_leaves {} {
  global clock_leaf_slew_limit clock_leaf_single_limit clock_leaf_cluster_size clock_leaf_cluster_reach clock_leaf_eco_buffer dbu
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  set split 0
  set inserted 0
  foreach net $nets {
    set driver NULL
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend loads $iterm
        } else {
          set leaf 0
        }
      }
    }
    if {!$leaf || $driver eq "NULL" || [llength $loads] < 2} {
      continue
    }
    set worst 0.0
    foreach iterm $loads {
      set slew [get_property [get_pins "[[$iterm getInst] getName]/CLK"] slew_max_rise]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $clock_leaf_slew_limit} {
      continue
    }
    # Clusters
    lassign [$driver getAvgXY] - dx dy
    set origin [list $dx $dy]
    set free {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] - x y
      lappend free [list $iterm [list $x $y]]
    }
    set clusters {}
    while {[llength $free]} {
      set far -1.0
      set seed {}
      foreach entry $free {
        set d [manhattan_um [lindex $entry 1] $origin]
        if {$d > $far} {
          set far $d
          set seed $entry
        }
      }
      set near {}
      foreach entry $free {
        lappend near [list [manhattan_um [lindex $entry 1] [lindex $seed 1]] $entry]
      }
      set members {}
      set rest {}
      foreach item [lsort -real -index 0 $near] {
        lassign $item d entry
        if {$d <= $clock_leaf_cluster_reach && [llength $members] < $clock_leaf_cluster_size} {
          lappend members $entry
        } else {
          lappend rest $entry
        }
      }
      lappend clusters $members
      set free $rest
    }
    if {[llength $clusters] == 1 && $worst <= $clock_leaf_single_limit} {
      continue
    }
    incr split
    set name [$net getName]
    foreach members $clusters {
      set pins {}
      set x 0
      set y 0
      foreach entry $members {
        set iterm [lindex $entry 0]
        lappend pins [get_pins "[[$iterm getInst] getName]/CLK"]
        incr x [lindex $entry 1 0]
        incr y [lindex $entry 1 1]
      }
      set n [llength $members]
      incr inserted
      insert_buffer -buffer_cell $clock_leaf_eco_buffer -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
        -load_pins $pins -location [list [expr {double($x) / $n / $dbu}] [expr {double($y) / $n / $dbu}]] \
        -buffer_name clock_leaf_eco_$inserted -net_name clock_leaf_eco_net_$inserted
      set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      $new_net setSigType CLOCK
    }
    # The leaf's own driver now drives the cluster buffers alone. It is
    # taken out, and they hang on its input net, so that the registers keep
    # their number of stages, and that net, which now drives buffers only,
    # is routed on the clock layers.
    set bypassed 0
    set driver_inst [$driver getInst]
    set input [tree_input_iterm $driver_inst]
    if {[string match BUF* [[$driver_inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
      set upstream [$input getNet]
      set buffers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend buffers $iterm
        }
      }
      foreach iterm $buffers {
        $iterm disconnect
        $iterm connect $upstream
      }
      $input disconnect
      [$driver_inst findITerm Y] disconnect
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $net
      set bypassed 1
    }
    utl::info FLW 170 [format "Clock leaf %s: worst register slew %.1f ps, %d registers in %d clusters%s." \
      $name $worst [llength $loads] [llength $clusters] [expr {$bypassed ? ", its driver taken out" : ""}]]
  }
  utl::info FLW 171 "$split clock leaves split, $inserted leaf buffers."
  return $inserted
}

# Slow tree branches
# A tree buffer whose input slews more than clock_branch_slew_limit ps at
# the slow corner sits at the far end of a branch net that the router took
# round: on the row-cut lane clknet_2_3_0 of g_bank[5]'s data register,
# driven from (99, 89) um to a buffer at (117, 46) um, went down to y = 14
# um first (33 fF of wire), its far buffer's input slewed 155 ps at SS and
# took 105 ps, and that buffer's registers arrived 87 ps after the mean of
# the port registers, against 47.2. Such a buffer is hung on its parent's
# input net, one stage up, and both nets are routed anew, when the
# registers that it drives arrive more than clock_branch_late ps after the
# mean of all registers. Lifting by slew alone moved ten buffers on the
# lane, among them leaves of the main tree and the SRAM clock buffers,
# whose earlier subtrees then took 516 hold buffers.
set clock_branch_slew_limit 120.0
set clock_branch_late 40.0

proc is_register_clock {iterm} {
  expr {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}

# Latest register clock arrival behind a tree buffer, through buffers
proc latest_register_behind {inst} {
  set latest ""
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_register_clock $iterm]} {
      set arrival [get_property [get_pins "[$load getName]/CLK"] arrival_max_rise]
    } elseif {[string match BUF* [[$load getMaster] getName]]} {
      set arrival [latest_register_behind $load]
    } else {
      continue
    }
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

# Slow branch loads: {iterm net upstream slew} for each tree buffer whose
# input slews too much and whose registers arrive late.
proc slow_branch_moves {} {
  global clock_branch_slew_limit clock_branch_late
  set block [ord::get_db_block]
  set moves {}
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [is_register_clock $clock]} {
      set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 179 "No register clock arrivals to judge slow tree branches by."
  }
  set mean [expr {$sum / $count}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set loads {}
    set inner 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend loads $iterm
        } else {
          set inner 0
        }
      }
    }
    if {!$inner || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set parent_input [tree_input_iterm [$driver getInst]]
    if {$parent_input eq "NULL" || [$parent_input getNet] eq "NULL"} {
      continue
    }
    foreach iterm $loads {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max_rise]
      if {$slew eq "" || $slew <= $clock_branch_slew_limit} {
        continue
      }
      set latest [latest_register_behind [$iterm getInst]]
      if {$latest eq "" || $latest <= $mean + $clock_branch_late} {
        utl::info FLW 180 [format "Clock branch: %s (input slew %.1f ps) kept, its registers arrive by %s ps against a mean of %.1f." \
          [[$iterm getInst] getName] $slew [expr {$latest eq "" ? "none" : [format %.1f $latest]}] $mean]
        continue
      }
      lappend moves [list $iterm $net [$parent_input getNet] $slew]
    }
  }
  return $moves
}

proc lift_slow_branches {} {
  global eco_reroute_nets
  set lifted 0
  foreach move [slow_branch_moves] {
    lassign $move iterm net upstream slew
    $iterm disconnect
    $iterm connect $upstream
    foreach changed [list $net $upstream] {
      if {$changed ni $eco_reroute_nets} {
        lappend eco_reroute_nets $changed
      }
    }
    incr lifted
    utl::info FLW 177 [format "Clock branch: %s (input slew %.1f ps) moved from %s to %s, one stage up." \
      [[$iterm getInst] getName] $slew [$net getName] [$upstream getName]]
  }
  utl::info FLW 178 "$lifted tree buffers moved one stage up."
  return $lifted
}

# Slow branches placed at their registers
# The same buffers as above stay on their net, but move to the centre of
# the pins that they drive, so that the branch net runs straight to their
# registers and their own net is short: clknet_2_3_0's far buffer stood 20
# um right of and 15 um below the seven registers that it clocks. Both nets
# lose the root clock rule's double spacing, which on the lifted branches
# of the fourth round broke M6 spacing against SRAM and lane obstructions,
# and are routed anew (the ECO reroutes the nets of every moved cell).
proc place_slow_branches {} {
  set placed 0
  foreach move [slow_branch_moves] {
    lassign $move iterm net upstream slew
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    set x 0
    set y 0
    set n 0
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] - lx ly
        incr x $lx
        incr y $ly
        incr n
      }
    }
    if {$n == 0} {
      continue
    }
    set master [$inst getMaster]
    set old [$inst getLocation]
    set nx [expr {$x / $n - [$master getWidth] / 2}]
    set ny [expr {$y / $n - [$master getHeight] / 2}]
    $inst setLocation $nx $ny
    foreach changed [list $net [$output getNet]] {
      if {[$changed getNonDefaultRule] ne "NULL"} {
        $changed setNonDefaultRule NULL
      }
    }
    incr placed
    utl::info FLW 182 [format "Clock branch: %s (input slew %.1f ps) moved from %s to the centre of its %d loads (%d %d)." \
      [$inst getName] $slew $old $n $nx $ny]
  }
  utl::info FLW 183 "$placed tree buffers moved to their loads."
  return $placed
}
