# Top clock skew trim, shared by the tree stage and the repair after global
# route
#
# Skew trim
# Each leaf driver whose registers arrive on average more than
# trim_tolerance ps before the target gets one delay buffer ahead of its
# clock input a round, until its mean comes within the tolerance. The target
# is near the latest arrival, since late branches cannot be made earlier
# here.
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

# Shared stages
# A round's early leaf drivers are not each given a stage of their own.
# Where every leaf under a tree node is early, and the node drives nothing
# but registers of this clock and other such nodes, the stage goes ahead of
# the highest such node, so that its whole subtree shares it; the arrivals
# that the round gives are the same as with a stage at each leaf. On the
# fifth pass the leaf trim took 1,135 delay buffers at the tree stage and
# 1,488 after global route, where 793 of 834 leaf drivers were early in
# the first round, and the router's first iteration held 87,582 violations
# at 60% against 40,751 without that stage's cells.
proc tree_node_master {inst} {
  regexp {^(BUF|ICG|HB)} [[$inst getMaster] getName]
}

proc tree_node_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc tree_node_output {inst} {
  foreach name {Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc tree_parent {inst} {
  set input [tree_node_input $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return NULL
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[tree_node_master $driver]} {
        return $driver
      }
      return NULL
    }
  }
  return NULL
}

# Whether every leaf under a node is early: register_pins holds the clock
# pins of the trimmed registers, early the names of this round's early
# leaf drivers.
proc fully_early {inst register_pins early memo_name} {
  upvar $memo_name memo
  set name [$inst getName]
  if {[info exists memo($name)]} {
    return $memo($name)
  }
  set result 0
  set output [tree_node_output $inst]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set result 1
    set registers 0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin_name "[$load getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $register_pins $pin_name]} {
        incr registers
        if {![dict exists $early $name]} {
          set result 0
          break
        }
      } elseif {[tree_node_master $load] && [[$iterm getMTerm] getName] in {A CLK}} {
        if {![fully_early $load $register_pins $early memo]} {
          set result 0
          break
        }
        incr registers
      } else {
        set result 0
        break
      }
    }
    if {$registers == 0} {
      set result 0
    }
  }
  set memo($name) $result
  return $result
}

proc trim_skew {clock {prefix trim} {refresh {estimate_parasitics -placement}}} {
  global trim_percentile trim_tolerance trim_rounds clock_delay_buffer dbu
  set arrivals [register_arrivals $clock]
  set target [lindex $arrivals [expr {int($trim_percentile * ([llength $arrivals] - 1))}]]
  set inserted 0
  for {set round 1} {$round <= $trim_rounds} {incr round} {
    # The groups are taken again each round, since the stages of the last
    # one changed the nets above the leaves.
    set groups [leaf_groups $clock]
    set register_pins [dict create]
    set early [dict create]
    dict for {driver pins} $groups {
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        dict set register_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
      }
      if {[group_mean $pins] < $target - $trim_tolerance} {
        set inst [[sta::sta_to_db_pin [get_pins $driver]] getInst]
        dict set early [$inst getName] $inst
      }
    }
    array unset memo
    set chosen [dict create]
    set mixed [dict create]
    dict for {name node} $early {
      if {![fully_early $node $register_pins $early memo]} {
        dict set mixed $name $node
        continue
      }
      while {1} {
        set parent [tree_parent $node]
        if {$parent eq "NULL" || ![fully_early $parent $register_pins $early memo]} {
          break
        }
        set node $parent
      }
      dict set chosen [$node getName] $node
    }
    set stages 0
    dict for {name inst} $chosen {
      set input [tree_node_input $inst]
      if {$input eq "NULL"} {
        continue
      }
      set pin [get_pins "$name/[[$input getMTerm] getName]"]
      lassign [$input getAvgXY] - x y
      incr inserted
      incr stages
      insert_buffer -buffer_cell $clock_delay_buffer -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${clock}_${prefix}_$inserted -net_name ${clock}_${prefix}_net_$inserted
    }

    # Early drivers of later subtrees
    # A tree node that drives registers and other tree nodes is a leaf
    # driver too. When its registers are early but a subtree below it is
    # not, the stage goes between it and its registers only: ahead of the
    # node it had delayed the later subtree as well (seventh pass: nine
    # leaves of clock_tap_3, the latest before the trim at 823.9 ps, came
    # out at 876.1 ps behind two such stages).
    set split_stages 0
    dict for {name inst} $mixed {
      set pins {}
      set x 0
      set y 0
      foreach iterm [[[tree_node_output $inst] getNet] getITerms] {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal] && [dict exists $register_pins $pin_name]} {
          lappend pins [get_pins $pin_name]
          lassign [$iterm getAvgXY] - pin_x pin_y
          incr x $pin_x
          incr y $pin_y
        }
      }
      if {$pins eq {}} {
        continue
      }
      incr inserted
      incr stages
      incr split_stages
      insert_buffer -buffer_cell $clock_delay_buffer -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
        -load_pins $pins -location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]] \
        -buffer_name ${clock}_${prefix}_$inserted -net_name ${clock}_${prefix}_net_$inserted
    }
    utl::info FLW 213 [format "%s skew trim round %d: %d of %d leaf drivers under %.1f ps, %d shared stages, %d ahead of the registers of a node with later subtrees" \
      $clock $round [dict size $early] [dict size $groups] [expr {$target - $trim_tolerance}] [expr {$stages - $split_stages}] $split_stages]
    if {$stages == 0} {
      break
    }
    eval $refresh
  }
  set arrivals [register_arrivals $clock]
  utl::info FLW 214 [format "%s skew trim: %d delay buffers, target %.1f ps, registers now %.1f to %.1f ps, mean %.1f" \
    $clock $inserted $target [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals]]
}
