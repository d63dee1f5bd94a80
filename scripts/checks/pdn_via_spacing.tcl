# Power grid via arrays that crowd each other
#
# Reads a database with the power grid (PDN_VIA_ODB) and finds, for one cut
# layer (PDN_VIA_CUT, V7 by default, between M7 and M8), every pair of cuts
# that belong to different vias of the grid and stand closer than
# PDN_VIA_SPACING nm (45, the kit's V7 spacing) or overlap. pdngen keeps
# its own arrays' pitch, but two arrays on one strap crossing (a lane
# drop's M7 array and a spine M5 stack to M8) can meet; the top's sixth
# pass then drew 124 V7.S.1-2-3 and 32 V7.W.1 markers at sign-off.
# Prints PDN_VIA PASS or PDN_VIA FAIL and exits non-zero on a failure or
# when no via of the layer is found.

set odb $::env(PDN_VIA_ODB)
set cut_layer V7
if {[info exists ::env(PDN_VIA_CUT)]} {
  set cut_layer $::env(PDN_VIA_CUT)
}
set spacing 45
if {[info exists ::env(PDN_VIA_SPACING)]} {
  set spacing $::env(PDN_VIA_SPACING)
}
if {![file exists $odb]} {
  puts "PDN_VIA FAIL: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set grid [dict create]
set vias 0
set cuts 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      set boxes {}
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq $cut_layer} {
          lappend boxes $box
        }
      }
      if {![llength $boxes]} {
        continue
      }
      incr vias
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach box $boxes {
        set cut [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $vias]
        dict lappend grid "[expr {[lindex $cut 0] / 1000}],[expr {[lindex $cut 1] / 1000}]" $cut
        incr cuts
      }
    }
  }
}
if {$vias == 0} {
  puts "PDN_VIA FAIL: no $cut_layer via in $odb"
  exit 1
}
set close 0
set examples {}
dict for {key here} $grid {
  lassign [split $key ,] gx gy
  set near {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set other "[expr {$gx + $dx}],[expr {$gy + $dy}]"
      if {[dict exists $grid $other]} {
        lappend near {*}[dict get $grid $other]
      }
    }
  }
  foreach a $here {
    foreach b $near {
      if {[lindex $a 4] >= [lindex $b 4]} {
        continue
      }
      set sx [expr {max([lindex $a 0] - [lindex $b 2], [lindex $b 0] - [lindex $a 2], 0)}]
      set sy [expr {max([lindex $a 1] - [lindex $b 3], [lindex $b 1] - [lindex $a 3], 0)}]
      if {hypot($sx, $sy) < $spacing} {
        incr close
        if {[llength $examples] < 5} {
          lappend examples [format "(%.3f, %.3f)" [expr {[lindex $a 0] / 1000.0}] [expr {[lindex $a 1] / 1000.0}]]
        }
      }
    }
  }
}
if {$close} {
  puts "PDN_VIA FAIL: $close pairs of $cut_layer cuts from different vias closer than $spacing nm ($vias vias, $cuts cuts), at [join $examples {, }]"
  exit 1
}
puts "PDN_VIA PASS: no two $cut_layer cuts of different vias closer than $spacing nm ($vias vias, $cuts cuts)"
