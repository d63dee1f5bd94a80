# Hand-off views of one level, one view for each run of OpenROAD

source flow/scripts/route_settings.tcl
if {[info exists ::env(HANDOFF_THREADS)]} {
  set_thread_count $::env(HANDOFF_THREADS)
}
set view $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set database $::env(HANDOFF_SOURCE).odb
file mkdir $handoff_dir

if {![file exists $database] || [file size $database] == 0} {
  utl::error FLW 300 "No database at $database, or an empty one."
}

set flow_corner(SS) slow
set flow_corner(TT) typical
set flow_corner(FF) fast
set macros [list $sram_master]
if {$level eq "tlsrx_top"} {
  lappend macros $lane_master
}

proc corner_env {} {
  global flow_corner
  set corner $::env(HANDOFF_CORNER)
  if {![info exists flow_corner($corner)]} {
    utl::error FLW 301 "HANDOFF_CORNER is $corner, not SS, TT or FF."
  }
  return $corner
}

# A view that is missing or holds no line of its kind fails the run.
proc check_written {path pattern} {
  if {![file exists $path] || [file size $path] == 0} {
    utl::error FLW 302 "$path was not written, or is empty."
  }
  set input [open $path]
  set found 0
  while {[gets $input line] >= 0} {
    if {[regexp $pattern $line]} {
      set found 1
      break
    }
  }
  close $input
  if {!$found} {
    utl::error FLW 303 "$path has no line matching '$pattern'."
  }
  utl::info FLW 304 "Wrote $path ([file size $path] bytes)."
}

proc read_corner_spef {corner handoff_corner} {
  global handoff_dir design
  set spef $handoff_dir/${design}_$handoff_corner.spef
  if {![file exists $spef]} {
    utl::error FLW 305 "No $spef: the corner's extraction comes first."
  }
  read_spef -corner $corner $spef
}

# Parasitics
# The kit has one set of extraction rules, so every corner reads the same
# rules unless HANDOFF_RULES names the corner's own.
if {$view eq "spef"} {
  set corner [corner_env]
  set rules $platform_dir/rcx_patterns.rules
  if {[info exists ::env(HANDOFF_RULES)] && $::env(HANDOFF_RULES) ne ""} {
    set rules $::env(HANDOFF_RULES)
  }
  read_db $database
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  set spef $handoff_dir/${design}_$corner.spef
  write_spef $spef
  check_written $spef {^\*D_NET }
  exit
}

# Constraints
# Read after the extraction, so that the port budgets' reference register,
# the one nearest the mean clock arrival, is picked on extracted wires.
if {$view eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  set mode_sdc $::env(HANDOFF_SDC)
  load_corners $database {slow fast}
  read_corner_spef slow SS
  read_corner_spef fast FF
  set ::clock_tree_built 1
  read_sdc $mode_sdc
  set sdc $handoff_dir/${design}_$mode.sdc
  write_sdc -no_timestamp $sdc
  check_written $sdc {^create_clock }
  report_corner_slack "Hand-off $mode"
  exit
}

# Abstract of the top
# Every layer that the top uses is blocked over the whole outline, so the
# chip routes nothing over the block below the bump layer.
if {$view eq "lef"} {
  read_db $database
  set lef $handoff_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The tool blocks each layer only over the extent of its shapes, which
  # leaves a strip along the south edge open, so the rectangles are widened.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
    [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set input [open $lef]
  set text [read $input]
  close $input
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    utl::error FLW 308 "No obstructions in $lef."
  }
  set obstructions [string range $text $start end]
  regsub -all {RECT\s+[^;]*;} $obstructions $outline obstructions
  set output [open $lef w]
  puts -nonewline $output "[string range $text 0 [expr {$start - 1}]]$obstructions"
  close $output
  check_written $lef "^MACRO $design\$"
  exit
}

# Pins by edge and layer
if {$view eq "pins"} {
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins $handoff_dir/${design}_pins.txt
  set output [open $pins w]
  puts $output [format "%-24s %-7s %-7s %-6s %-6s %10s %10s" port dir use edge layer x_um y_um]
  foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list \
          west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
          south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set edge core
        set nearest [expr {round(1.0 * $dbu)}]
        foreach {name distance} $distances {
          if {$distance <= $nearest} {
            set edge $name
            set nearest $distance
          }
        }
        puts $output [format "%-24s %-7s %-7s %-6s %-6s %10.3f %10.3f" [$term getName] \
          [string tolower [$term getIoType]] [string tolower [$term getSigType]] $edge \
          [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  close $output
  check_written $pins {^\S+\s+(input|output|inout)\s}
  exit
}

if {$view ne "clocks"} {
  utl::error FLW 306 "HANDOFF_VIEW is $view, not spef, sdc, lef, pins or clocks."
}

# Clock arrival at the registers, one corner
# Each arrival is taken midway between the early and the late one, as the
# port budgets count it, from the level's clock pin. Macros (SRAMs, lanes)
# are listed apart, as in the flow's own figures.
set corner [corner_env]
load_corners $database [list $flow_corner($corner)]
read_corner_spef $flow_corner($corner) $corner
set ::clock_tree_built 1
read_sdc $sdc_file

set registers [dict create]
foreach clock [get_clocks *] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {[get_property $cell ref_name] ni $macros} {
      dict set registers [get_full_name $cell] [get_name $clock]
    }
  }
}

proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc clock_pins {cells} {
  get_pins -of_objects $cells -filter "is_clock"
}

proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] [lindex $values 0] $mean [lindex $values end]
}

set report $handoff_dir/${design}_${corner}_clocks.rpt
set output [open $report w]
puts $output "Clock arrival at the registers of $design, corner $corner, functional mode"
puts $output "Rising clock arrival in ps from the level's clock pin, midway between early and late."
puts $output ""
puts $output [format "%-10s %10s %9s %9s %9s %9s" clock registers min mean max spread]
set clock_names {}
set clock_ports {}
foreach clock [get_clocks *] {
  lappend clock_names [get_name $clock]
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach clock [lsort $clock_names] {
  set cells {}
  dict for {name owner} $registers {
    if {$owner eq $clock} {
      lappend cells $name
    }
  }
  if {$cells eq {}} {
    continue
  }
  set values {}
  foreach pin [clock_pins [get_cells $cells]] {
    lappend values [arrival $pin]
  }
  lassign [summary $values] count low mean high
  puts $output [format "%-10s %10d %9.1f %9.1f %9.1f %9.1f" $clock $count $low $mean $high [expr {$high - $low}]]
  utl::info FLW 307 [format "%s %s: %d registers at %.1f to %.1f ps, mean %.1f" $corner $clock $count $low $high $mean]
}

# Clock pins of the macros, by master
set macro_cells {}
foreach master $macros {
  lappend macro_cells {*}[get_cells -quiet -hierarchical -filter "ref_name == $master"]
}
if {$macro_cells ne {}} {
  puts $output ""
  puts $output [format "%-18s %6s %9s %9s %9s %9s" macro pins min mean max spread]
  foreach master $macros {
    set values {}
    foreach cell $macro_cells {
      if {[get_property $cell ref_name] eq $master} {
        foreach pin [clock_pins $cell] {
          lappend values [arrival $pin]
        }
      }
    }
    if {$values ne {}} {
      lassign [summary $values] count low mean high
      puts $output [format "%-18s %6d %9.1f %9.1f %9.1f %9.1f" $master $count $low $mean $high [expr {$high - $low}]]
    }
  }
}

# Port registers, by interface
# An interface is the ports that share a name up to the first underscore.
# Its registers are the first ones behind its inputs and ahead of its
# outputs.
set interfaces [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [regexp {^(VDD|VSS)$} $name]} {
    continue
  }
  dict lappend interfaces [lindex [split $name _] 0] $port
}

puts $output ""
puts $output [format "%-10s %6s %10s %-9s %9s %9s %9s %9s" interface ports registers clock min mean max spread]
dict for {interface ports} $interfaces {
  set found [dict create]
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  if {[llength $inputs] > 0} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $registers $cell]} {
        dict set found $cell 1
      }
    }
  }
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $registers $cell]} {
        dict set found $cell 1
      }
    }
  }
  if {[dict size $found] == 0} {
    puts $output [format "%-10s %6d %10d %-9s" $interface [llength $ports] 0 -]
    continue
  }
  set by_clock [dict create]
  foreach cell [dict keys $found] {
    dict lappend by_clock [dict get $registers $cell] $cell
  }
  dict for {clock cells} $by_clock {
    set values {}
    foreach pin [clock_pins [get_cells $cells]] {
      lappend values [arrival $pin]
    }
    lassign [summary $values] count low mean high
    puts $output [format "%-10s %6d %10d %-9s %9.1f %9.1f %9.1f %9.1f" $interface [llength $ports] $count $clock \
      $low $mean $high [expr {$high - $low}]]
  }
}
close $output
check_written $report {^clk\s}
