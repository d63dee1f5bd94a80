# Top settings from the clock tree to the final database
# Sourced by route_settings.tcl, whose settings these add to.

# Detailed routing starts from the global route stage, which repairs too.
set droute_source 11_groute

# Electrical repair
# The placement wrapper of repair_design comes off here. The tree stage and
# the global route stage give the top's limits themselves, and the ECO
# repairs on the extraction with its own settings.
if {[info commands tlsrx_builtin_repair_design] ne ""} {
  rename repair_design {}
  rename tlsrx_builtin_repair_design repair_design
}

# Clock trees
# A lane's own tree adds about 350 ps at the slow corner from its clk pin
# to its flops. The top's flops are balanced to that figure until the lane's
# slow Liberty view exists, which then gives it as the clk pin's clock tree
# path.
set lane_views build/tlsrx_lane/views
# LANE_VIEWS names another folder of the lane's views, for a run by hand
# on a lane layout that the make rules do not yet build.
if {[info exists ::env(LANE_VIEWS)]} {
  set lane_views $::env(LANE_VIEWS)
}
set lane_clock_insertion 350.0
set clock_delay_buffer BUFx4_ASAP7_75t_L

# Clock routing
# Below the taps the tree builder's nets cross the completion queue and the
# write manager, the spine's most crowded stretch, where global routing on
# M4 to M7 took them from layer to layer: their registers came out 35 ps
# late on average and up to 61 ps after the mean (global route of the tree
# stage, registers 830.8 to 953.9 ps). On M6 and M7, which the spine's
# signals hardly use (M7 0.4% full), the same database routed without
# overflow with registers at 771.4 to 866.7 ps and hold at -11.6 ps where it
# was -45.0 ps. The tree is estimated with M6's resistance accordingly.
set clock_layers M6-$max_routing_layer
set clock_wire_layer M6

# Scan chains
# Bits from top_chain_first up are the top's own chains. The limit keeps
# the specification's 10% under the sign-off's 250.
set top_chain_first 288
set top_chain_count 72
set max_chain_length 225
set scan_repeater BUFx4_ASAP7_75t_L
set scan_repeater_spacing 150.0

# Global routing
# The router's gcells are 0.57 um, and it rounds each gcell's derated
# capacity down, so any adjustment on M6 takes one of the three free tracks
# over a lane (0.05 still cut M6 by 25%). M6 and M7 carry no pins and no
# straps in the spine, so they get none. M4 and M5 take the lane's 0.15.
# With 0.25 on all six, the tree's database kept 7,170 overflows after
# three rounds, all horizontal in the spine between x = 800 and 950 um.
set top_layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.0 M7 0.0}

# Lane timing views
# Each corner takes the lane's view of its own corner once the lane's views
# are written. Until then the lanes stay black boxes and their paths untimed.
foreach {corner view} {slow slow fast fast typical typical} {
  set lib $lane_views/tlsrx_lane_$view.lib
  if {[file exists $lib]} {
    lappend corner_libs($corner) $lib
  }
}

# Lane clock insertion
# The lane's port budgets count from its registers' mean clock arrival, so
# the top's registers are balanced to that mean, which the lane's views
# write beside the slow Liberty view. The latest clock tree path alone, used
# first, put the top's registers about 70 ps after the lanes' mean; the
# midpoint of the earliest and the latest, used next, about 42 ps before
# it, since most of the lane's registers lie near its latest path. Without
# the file the midpoint stands in.
proc lane_insertion_delay {} {
  global lane_views lane_clock_insertion
  set mean_file $lane_views/tlsrx_lane_slow.clock
  if {[file exists $mean_file]} {
    set input [open $mean_file]
    set text [read $input]
    close $input
    if {![regexp {mean_register_clock_arrival_ps\s+([0-9.]+)} $text - mean]} {
      utl::error FLW 203 "Cannot read the mean register clock arrival in $mean_file."
    }
    utl::info FLW 204 [format "Lane clock insertion %.1f ps, the lane's mean register arrival from %s." $mean $mean_file]
    return $mean
  }
  set lib $lane_views/tlsrx_lane_slow.lib
  if {![file exists $lib]} {
    utl::info FLW 200 "No $lib yet: lane clock insertion taken as $lane_clock_insertion ps."
    return $lane_clock_insertion
  }
  set input [open $lib]
  set text [read $input]
  close $input
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"?1ns"?} $text]} {
    set scale 1000.0
  }
  set paths {min {} max {}}
  foreach side {min max} {
    set start 0
    while {[set at [string first ${side}_clock_tree_path $text $start]] >= 0} {
      set start [expr {$at + 1}]
      if {[regexp -start $at {cell_rise[^\{]*\{\s*values\s*\(([^;]*)\)\s*;} $text - numbers]} {
        foreach value [regexp -all -inline {[-0-9.eE+]+} $numbers] {
          dict lappend paths $side [expr {$value * $scale}]
        }
      }
    }
  }
  if {[dict get $paths min] eq {} || [dict get $paths max] eq {}} {
    utl::warn FLW 201 "$lib lacks a min or max clock tree path: lane clock insertion taken as $lane_clock_insertion ps."
    return $lane_clock_insertion
  }
  set earliest [tcl::mathfunc::min {*}[dict get $paths min]]
  set latest [tcl::mathfunc::max {*}[dict get $paths max]]
  set insertion [expr {($earliest + $latest) / 2}]
  utl::info FLW 202 [format "Lane clock insertion %.1f ps, midway between %.1f and %.1f ps, from %s." \
    $insertion $earliest $latest $lib]
  return $insertion
}

# Spine rows
# The rows that run the whole core width are the spine's, in database units.
proc spine_bounds {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set low {}
  set high {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] > 0.9 * [$core dx]} {
      if {$low eq {} || [$box yMin] < $low} {
        set low [$box yMin]
      }
      if {$high eq {} || [$box yMax] > $high} {
        set high [$box yMax]
      }
    }
  }
  list $low $high
}

# Register clock arrivals at the slow corner, sorted
# Lanes have timing views with setup checks, so the timer counts them among
# the registers: they are left out, since their flops sit behind their own
# tree.
proc register_arrivals {clock} {
  global lane_master
  set arrivals {}
  set registers {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {[get_property $cell ref_name] ne $lane_master} {
      lappend registers $cell
    }
  }
  foreach pin [get_pins -of_objects $registers -filter "is_clock"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  lsort -real $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Supply resistance of M8 and M9
# The platform gives both none, which stops any drop analysis or final
# report (PSM-0021). The values are the extraction rules'.
proc set_top_metal_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
