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

proc trim_skew {clock {prefix trim} {refresh {estimate_parasitics -placement}}} {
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
        -buffer_name ${clock}_${prefix}_$inserted -net_name ${clock}_${prefix}_net_$inserted
    }
    utl::info FLW 213 [format "%s skew trim round %d: %d of %d leaf drivers under %.1f ps" \
      $clock $round $early [dict size $groups] [expr {$target - $trim_tolerance}]]
    if {$early == 0} {
      break
    }
    eval $refresh
  }
  set arrivals [register_arrivals $clock]
  utl::info FLW 214 [format "%s skew trim: %d delay buffers, target %.1f ps, registers now %.1f to %.1f ps, mean %.1f" \
    $clock $inserted $target [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals]]
}
