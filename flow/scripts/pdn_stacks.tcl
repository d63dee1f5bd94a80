# Spine stacks that end on a lane drop's via array
# Where a spine M5 strap ends at a lane's halo under the same M8 strap that
# a lane drop's M7 strap reaches, pdngen puts the M5 strap's stack to M8
# (two V7 cuts in the last 140 nm of the strap) on or beside the M7
# strap's own array of 21 by 7 V7 cuts. The sixth pass's sign-off DRC
# found them at y = 138.2 um: 124 V7.S.1-2-3, 32 V7.W.1 where cuts of the
# two arrays overlap, and 6 M7.AUX.3 where the stack's M7 pad stood out of
# the M7 strap's edge. Such a stack, from its V5 cuts to its V7 cuts, is
# removed: the M7 strap's array joins that M8 strap already, and the M5
# strap keeps its stacks under the other M8 straps.
# The top grid stage calls it after pdngen, and the top ECO on a routed
# database whose grid was built before it (ECO_PDN_STACKS).

proc stack_layers {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  if {$via eq "NULL"} {
    return {}
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
proc boxes_meet {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
proc remove_stacks_on_drop_arrays {} {
  set removed_stacks 0
  foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
    set arrays {}
    set stacks {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [stack_layers $sbox] eq {M7 M8}} {
          if {[$sbox getDY] > 1000} {
            lappend arrays $sbox
          } else {
            lappend stacks $sbox
          }
        }
      }
    }
    set doomed {}
    foreach stack $stacks {
      foreach array $arrays {
        if {[boxes_meet $stack $array] || abs([$stack xMin] - [$array xMax]) < 45 || abs([$array xMin] - [$stack xMax]) < 45} {
          if {[$stack yMin] < [$array yMax] && [$array yMin] < [$stack yMax]} {
            lappend doomed $stack
            break
          }
        }
      }
    }
    foreach stack $doomed {
      # The stack's lower vias and its M6 pad lie within the M7 to M8 via's
      # outline, widened to the M5 strap.
      set x1 [expr {[$stack xMin] - 50}]
      set x2 [expr {[$stack xMax] + 50}]
      set parts {}
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox xMin] >= $x1 && [$sbox xMax] <= $x2 && [$sbox yMin] >= [$stack yMin] - 10 && [$sbox yMax] <= [$stack yMax] + 10} {
            set layer [expr {[$sbox isVia] ? [lindex [stack_layers $sbox] 0] : [[$sbox getTechLayer] getName]}]
            if {$layer in {M5 M6 M7} && !([$sbox isVia] == 0 && $layer eq "M5")} {
              lappend parts $sbox
            }
          }
        }
      }
      foreach part $parts {
        odb::dbSBox_destroy $part
      }
      incr removed_stacks
    }
  }
  return $removed_stacks
}
