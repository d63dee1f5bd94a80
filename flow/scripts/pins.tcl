# Pin placement helpers

# Each pin takes a track of its layer on its edge and leaves the tracks on
# either side empty.
set used_tracks [dict create]

proc bus_ports {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  lsort -command compare_bits $names
}

proc compare_bits {a b} {
  regexp {^([^\[]*)(\[(\d+)\])?$} $a - base_a - bit_a
  regexp {^([^\[]*)(\[(\d+)\])?$} $b - base_b - bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
}

# Place a pin on the free track of its layer nearest to position (dbu along the edge)
proc place_on_track {name edge layer_name position} {
  global used_tracks pin_length
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {south north}} {
    lassign [$grid getGridPatternX 0] offset count pitch
  } else {
    lassign [$grid getGridPatternY 0] offset count pitch
  }
  set width [expr {double([$layer getWidth]) / $dbu}]
  set index [expr {int(round(double($position - $offset) / $pitch))}]
  for {set step 0} {$step < $count} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      set key "$edge $layer_name"
      if {$candidate < 0 || $candidate >= $count
          || [dict exists $used_tracks "$key $candidate"]
          || [dict exists $used_tracks "$key [expr {$candidate - 1}]"]
          || [dict exists $used_tracks "$key [expr {$candidate + 1}]"]} {
        continue
      }
      dict set used_tracks "$key $candidate" $name
      set center [expr {double($offset + $candidate * $pitch) / $dbu}]
      switch $edge {
        south {set location [list $center [expr {[$die yMin] / double($dbu) + $pin_length / 2}]]}
        north {set location [list $center [expr {[$die yMax] / double($dbu) - $pin_length / 2}]]}
        west {set location [list [expr {[$die xMin] / double($dbu) + $pin_length / 2}] $center]}
        east {set location [list [expr {[$die xMax] / double($dbu) - $pin_length / 2}] $center]}
      }
      if {$edge in {south north}} {
        set size [list $width $pin_length]
      } else {
        set size [list $pin_length $width]
      }
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
        -force_to_die_boundary
      return
    }
  }
  utl::error FLW 20 "No free $layer_name track on the $edge edge for $name."
}

# Spread pins evenly between two positions (dbu), alternating over the layers given
proc spread {names edge layers first last} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set gap [expr {double($last - $first) / $count}]
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    place_on_track $name $edge $layer [expr {round($first + ($i + 0.5) * $gap)}]
    incr i
  }
}

proc check_all_placed {} {
  global used_tracks
  set placed [dict size $used_tracks]
  set ports [llength [get_ports *]]
  if {$placed != $ports} {
    utl::error FLW 21 "$placed of $ports ports placed."
  }
  return $placed
}
