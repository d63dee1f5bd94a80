# Lane views for the top: Liberty of one corner, or the abstract and the rest

source flow/scripts/route_settings.tcl
set view $::env(VIEW)
set view_dir build/$level/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir

# Constraints for the views
# The port's driving cell would be counted into every arc of the timing
# model (about 25 ps), so the views are written from a copy of the SDC
# without set_driving_cell. The top supplies its own drivers.
set view_sdc $view_dir/$design.views.sdc
set input [open $sdc_file]
set output [open $view_sdc w]
foreach line [split [read $input] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $output $line
  }
}
close $input
close $output

# Liberty, one corner a session
# With several corners loaded, every view would take the slow corner's
# clock to output, which hides hold misses at the top.
if {$view in {slow typical fast}} {
  load_corners final [list $view]
  source $platform_dir/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $view_sdc
  read_spef $pnr_dir/final.spef
  write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
  report_corner_slack "Views $view"
  exit
}

if {$view ne "abstract"} {
  utl::error FLW 150 "VIEW is $view, not slow, typical, fast or abstract."
}

load_corners final {slow}
read_routed_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [[[ord::get_db] getTech] findLayer M6]

# Netlist, parasitics, layout and constraints
file copy -force $pnr_dir/final.v $view_dir/$design.v
file copy -force $pnr_dir/final.spef $view_dir/$design.spef
file copy -force $pnr_dir/final.gds $view_dir/$design.gds
write_sdc -no_timestamp $view_dir/$design.sdc

# Abstract
# Every routed layer is blocked whole, except M6. There the obstruction
# leaves a corridor around each free track, a track's width of wire with its
# spacing on both sides, so the top sees the free tracks as gaps. The lane's
# supply straps are pins, which block their own tracks.
set bloated $view_dir/${design}_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

set free_tracks {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend free_tracks [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[llength $free_tracks] == 0} {
  utl::error FLW 151 "$design has no free M6 tracks."
}
set free_tracks [lsort -integer $free_tracks]

set supply_boxes {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $m6} {
          lappend supply_boxes [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
}

set corridor [expr {round($m6_pitch * $dbu) - [$m6 getWidth] / 2}]
set spacing [$m6 getSpacing]
set bottom [$die yMin]
set strips {}
foreach track [concat $free_tracks [list [expr {[$die yMax] + $corridor}]]] {
  set top [expr {$track - $corridor}]
  set pieces [list [list $bottom $top]]
  foreach box $supply_boxes {
    lassign $box low high
    set cut {}
    foreach piece $pieces {
      lassign $piece from to
      if {$high + $spacing <= $from || $low - $spacing >= $to} {
        lappend cut $piece
        continue
      }
      if {$low - $spacing > $from} {
        lappend cut [list $from [expr {$low - $spacing}]]
      }
      if {$high + $spacing < $to} {
        lappend cut [list [expr {$high + $spacing}] $to]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece from to
    if {$to > $from} {
      lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$die xMin]) / $dbu}] [expr {double($from) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double($to) / $dbu}]]
    }
  }
  set bottom [expr {$track + $corridor}]
}

set input [open $bloated]
set text [read $input]
close $input
if {![regsub {(    LAYER M6 ;\n)     RECT [^\n]*\n} $text "\\1[join $strips \n]\n" text]} {
  utl::error FLW 152 "No M6 obstruction in $bloated."
}
set output [open $view_dir/$design.lef w]
puts -nonewline $output $text
close $output
file delete $bloated
utl::info FLW 153 "[llength $free_tracks] free M6 tracks left open in $view_dir/$design.lef"
