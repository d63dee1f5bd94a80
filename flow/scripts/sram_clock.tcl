# SRAM clock branch: taps and arrivals

# The SRAMs are clocked about sram_lead ahead of the flops. That gives their
# inputs the 50 ps of hold that the macro needs at the fast corner, and the
# read data the same time back. It must stay well under the SRAM's access
# time (about 200 ps), or the read data would break hold at the read
# registers.
set sram_lead 100.0
set stage_delay 45.0
set wire_rate 0.5
set sram_buffer BUFx8_ASAP7_75t_L
set feed_buffer BUFx12_ASAP7_75t_L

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

proc pin_arrival {inst pin} {
  get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise
}

# Feed buffers with the SRAM pair behind each
proc sram_feeds {} {
  global sram_master
  set feeds {}
  foreach feed [[ord::get_db_block] getInsts] {
    if {![string match sram_clock_feed_buffer_* [$feed getName]]} {
      continue
    }
    set srams {}
    set x 0
    set y 0
    foreach iterm [[[$feed findITerm Y] getNet] getITerms] {
      set buffer [$iterm getInst]
      if {$buffer eq $feed} {
        continue
      }
      foreach load [[[$buffer findITerm Y] getNet] getITerms] {
        if {[[[$load getInst] getMaster] getName] eq $sram_master} {
          set box [$load getBBox]
          lappend srams [$load getInst]
          incr x [$box xMin]
          incr y [$box yMin]
        }
      }
    }
    if {[llength $srams] == 0} {
      utl::error FLW 124 "[$feed getName] drives no SRAM clock pin."
    }
    set count [llength $srams]
    lappend feeds [list $feed [expr {$x / $count}] [expr {$y / $count}] {*}$srams]
  }
  return $feeds
}

# Taps
# Each feed is moved to the tree net whose arrival, plus two buffer stages
# and a rate for each micron of feed, comes closest to the flops' mean less
# the lead. The first pass guesses the rate, and the second uses the rate that
# the first measured. Nets below a clock gate are never taps, or the SRAM
# clock would stop with that gate's enable. The begin and end scripts wrap
# each move, so that the global route stage can reroute incrementally.
proc tap_sram_feeds {begin end} {
  global clock_buffers sram_lead stage_delay wire_rate
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flop_mean [mean [flop_arrivals]]
  set target [expr {$flop_mean - $sram_lead}]

  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers || [string match sram_clock_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} {
      continue
    }
    if {[string match *gated_clk* [$net getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list $net [pin_arrival $inst Y] $x $y]
  }
  if {[llength $taps] == 0} {
    utl::error FLW 120 "No clock tree net to feed the SRAM branch from."
  }

  set feeds [sram_feeds]
  foreach pass {1 2} {
    uplevel #0 $begin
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
    uplevel #0 $end

    set wire 0.0
    set length 0.0
    foreach feed $feeds tap $chosen {
      lassign $tap arrival distance
      set arrivals {}
      foreach inst [lrange $feed 3 end] {
        lappend arrivals [pin_arrival $inst clk]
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
}

# SRAM clock lead over the flops' mean
proc report_sram_clocks {} {
  global sram_master
  set arrivals [flop_arrivals]
  set flop_mean [mean $arrivals]
  utl::info FLW 122 [format "Flop clock arrival at the slow corner: min %.1f, mean %.1f, max %.1f ps" \
    [lindex $arrivals 0] $flop_mean [lindex $arrivals end]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set arrival [pin_arrival $inst clk]
    utl::info FLW 123 [format "%s clock %.1f ps, %.1f ps ahead of the flops' mean" \
      [$inst getName] $arrival [expr {$flop_mean - $arrival}]]
  }
}
