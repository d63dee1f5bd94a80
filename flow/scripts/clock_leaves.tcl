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
