# Static drop of one top-level rail, with each lane's current spread along its M6 straps

package require json

proc fail {message} {
  puts "IR_TOP FAIL $::net: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env(IR_TOP_$name)] && [string trim $::env(IR_TOP_$name)] ne ""} {
    return [string trim $::env(IR_TOP_$name)]
  }
  return $default
}

proc note {line} {
  puts "IR_TOP $::net: $line"
}

proc lines_of {path} {
  set handle [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $handle
  }
  set text [read $handle]
  close $handle
  split $text \n
}

# Inputs
set net [setting NET ?]
foreach name {NET DEF LEFS LANE LANE_LEF LANE_DEF LANE_REPORT POWER CONFIG SUPPLY_LIB RULES VIA_RC OUT} {
  if {[setting $name] eq ""} {
    fail "IR_TOP_$name is not set"
  }
}
set missing {}
foreach file [concat [setting DEF] [setting LEFS] [setting LANE_LEF] [setting LANE_DEF] [setting LANE_REPORT] \
                [setting POWER] [setting CONFIG] [setting SUPPLY_LIB] [setting RULES] [setting VIA_RC]] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  fail "not found: [join $missing {, }]"
}
set out [setting OUT]
file mkdir $out
set lane [setting LANE]
set started [clock milliseconds]

# Bump sources of the rail
# The configuration's [power] section gives each rail's sources as one list
# of [layer, x, y] entries in um.
set section ""
set source_text ""
foreach line [lines_of [setting CONFIG]] {
  if {[regexp {^\s*\[([^\]]*)\]\s*$} $line -> section]} {
    continue
  }
  if {$section eq "power" && [regexp "^\\s*sources\\.$net\\s*=\\s*(.*)\$" $line -> source_text]} {
    break
  }
}
if {$source_text eq ""} {
  fail "[setting CONFIG] has no sources.$net in its \[power\] section"
}
set entry {\[\s*"(\w+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]}
set sources {}
foreach {- layer x y} [regexp -all -inline $entry $source_text] {
  lappend sources [list $layer $x $y]
}
regsub -all $entry $source_text "" rest
if {![regexp {^\s*\[[\s,]*\]\s*(#.*)?$} $rest]} {
  fail "cannot read sources.$net of [setting CONFIG]: '[string range [string trim $rest] 0 80]'"
}
if {[llength $sources] == 0} {
  fail "sources.$net of [setting CONFIG] is empty"
}
note "[llength $sources] sources from [setting CONFIG]"

# Supply and lane power
# Power figures are at the typical corner, so the supply is the typical
# view's nominal voltage.
set supply ""
foreach line [lines_of [setting SUPPLY_LIB]] {
  if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> supply]} {
    break
  }
}
if {$supply eq "" || $supply <= 0} {
  fail "no nom_voltage in [setting SUPPLY_LIB]"
}

set handle [open [setting LANE_REPORT]]
set report_text [read $handle]
close $handle
if {[catch {json::json2dict $report_text} report]} {
  fail "[setting LANE_REPORT] is not JSON: $report"
}
if {![dict exists $report figures power_mw] || ![string is double -strict [dict get $report figures power_mw]]
    || [dict get $report figures power_mw] <= 0} {
  fail "[setting LANE_REPORT] has no power_mw figure"
}
set lane_power [expr {[dict get $report figures power_mw] / 1000.0}]
note [format "supply %.3f V from %s, %s power %.3f mW from %s" $supply [setting SUPPLY_LIB] \
  $lane [expr {$lane_power * 1000}] [setting LANE_REPORT]]

# Layer resistance
# Metals take the kit's extraction rules, whose RESOVER tables give one
# resistance per um at each layer's width, here turned into ohm per square.
# The rules hold no via resistance, so cuts take the kit's RC script, in its
# Liberty unit of kohm.
set sheet [dict create]
set lines [lines_of [setting RULES]]
for {set index 0} {$index + 2 < [llength $lines]} {incr index} {
  if {[regexp {^Metal (\d+) RESOVER 0\s*$} [lindex $lines $index] -> level]
      && [regexp {width ([0-9.]+)} [lindex $lines [expr {$index + 1}]] -> width]
      && [llength [lindex $lines [expr {$index + 2}]]] == 4} {
    dict set sheet M$level [expr {[lindex [lindex $lines [expr {$index + 2}]] 3] * 1000.0 * $width}]
  }
}
set cut [dict create]
foreach line [lines_of [setting VIA_RC]] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+([0-9.eE+-]+)} $line -> layer value]} {
    dict set cut $layer [expr {$value * 1000.0}]
  }
}

# Lane crossings
# Each M6 strap of the lane takes its current from the M5 straps below,
# through a pair of VIA56 cuts at every crossing. The cuts come from the
# lane's routed DEF and are merged into one point per crossing.
set crossings [dict create]
set special 0
set lane_net ""
set lane_dbu 0
set handle [open [setting LANE_DEF]]
while {[gets $handle line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> lane_dbu]} {
    continue
  }
  if {[regexp {^SPECIALNETS} $line]} {
    set special 1
    continue
  }
  if {!$special} {
    continue
  }
  if {[regexp {^END SPECIALNETS} $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)} $line -> lane_net]} {
    continue
  }
  foreach {- x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+VIA56\M} $line] {
    dict lappend crossings $lane_net [list $x $y]
  }
}
close $handle
if {$lane_dbu == 0} {
  fail "no UNITS line in [setting LANE_DEF]"
}

# Lane model
# The solver feeds an instance's current into one node a pin, tied to the
# middle of every shape of that pin. With the abstract's one shape a strap,
# each strap took its whole share (3 mA) at its middle, on a 32 nm wire.
# Shapes cut along a strap but kept in one pin would all be tied to that
# node, which shorts the strap. The model therefore cuts every supply strap
# at the midpoints between its crossings and makes each piece a pin of its
# own, so the current enters the strap at about every crossing, as the
# VIA56 cuts feed it.
set lef_lines [lines_of [setting LANE_LEF]]
set kept {}
set model_pins {}
set supply_pins {}
set pieces 0
set pin ""
foreach line $lef_lines {
  if {$pin eq "" && [regexp {^  PIN (\S+)\s*$} $line -> pin]} {
    set pin_lines [list $line]
    continue
  }
  if {$pin eq ""} {
    lappend kept $line
    continue
  }
  lappend pin_lines $line
  if {$line ne "  END $pin"} {
    continue
  }
  set use [lsearch -inline -regexp $pin_lines {^\s*USE (POWER|GROUND)\s*;}]
  if {$use eq ""} {
    lappend kept {*}$pin_lines
    set pin ""
    continue
  }
  if {[llength $supply_pins] == 0} {
    lappend kept "@MODEL_PINS@"
  }
  lappend supply_pins $pin
  set use [lindex $use 1]
  set layer ""
  set count 0
  foreach pin_line $pin_lines {
    regexp {^\s*LAYER (\S+)\s*;} $pin_line -> layer
    if {![regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $pin_line -> x1 y1 x2 y2]} {
      continue
    }
    if {$layer ne "M6"} {
      fail "$lane pin $pin has a shape on $layer, where the model expects M6 straps only"
    }
    set track [expr {round(($y1 + $y2) / 2.0 * $lane_dbu)}]
    set points {}
    if {[dict exists $crossings $pin]} {
      foreach point [dict get $crossings $pin] {
        lassign $point x y
        if {$y == $track && $x >= $x1 * $lane_dbu && $x <= $x2 * $lane_dbu} {
          lappend points $x
        }
      }
    }
    # The two cuts of one crossing are 58 nm apart, the crossings 2.16 um.
    set merged {}
    set group {}
    foreach x [lsort -integer $points] {
      if {[llength $group] > 0 && $x - [lindex $group end] > 0.5 * $lane_dbu} {
        lappend merged [expr {([lindex $group 0] + [lindex $group end]) / 2.0 / $lane_dbu}]
        set group {}
      }
      lappend group $x
    }
    if {[llength $group] > 0} {
      lappend merged [expr {([lindex $group 0] + [lindex $group end]) / 2.0 / $lane_dbu}]
    }
    if {[llength $merged] == 0} {
      fail "$lane $pin strap at y [format %.3f [expr {($y1 + $y2) / 2.0}]] um meets no VIA56 in [setting LANE_DEF]"
    }
    set left $x1
    for {set index 0} {$index < [llength $merged]} {incr index} {
      if {$index + 1 < [llength $merged]} {
        set right [format %.4f [expr {([lindex $merged $index] + [lindex $merged [expr {$index + 1}]]) / 2.0}]]
      } else {
        set right $x2
      }
      lappend model_pins "  PIN ${pin}_$count" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" \
        "      LAYER M6 ;" "        RECT  $left $y1 $right $y2 ;" "    END" "  END ${pin}_$count"
      set left $right
      incr count
    }
  }
  if {$pin eq $net} {
    set pieces $count
  }
  set pin ""
}
if {$net ni $supply_pins} {
  fail "[setting LANE_LEF] has no supply pin $net"
}
set index [lsearch -exact $kept "@MODEL_PINS@"]
set kept [lreplace $kept $index $index {*}$model_pins]
set model_lef $out/$net.$lane.lef
set handle [open $model_lef w]
puts $handle [join $kept \n]
close $handle
note "$lane model with $pieces $net pins, one a crossing, in $model_lef"

# Layout
if {[catch {
  foreach lef [setting LEFS] {
    read_lef $lef
  }
  read_lef $model_lef
  read_def [setting DEF]
} message]} {
  fail $message
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set supply_net [$block findNet $net]
if {$supply_net eq "NULL"} {
  fail "[setting DEF] has no net $net"
}
note "read [setting DEF] in [expr {([clock milliseconds] - $started) / 1000}] s"

set sheet_used {}
set cut_used {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[dict exists $sheet $name]} {
    $layer setResistance [dict get $sheet $name]
    lappend sheet_used [format "%s %.3f" $name [dict get $sheet $name]]
  } elseif {[dict exists $cut $name]} {
    $layer setResistance [dict get $cut $name]
    lappend cut_used [format "%s %.1f" $name [dict get $cut $name]]
  }
}
set top_level 0
set straps [dict create]
foreach wire [$supply_net getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia]} {
      set layer [$box getTechLayer]
      set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
      dict lappend straps [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "CUT"} {
    if {[$layer getLowerLayer] eq "NULL"} {
      continue
    }
    set level [expr {[[$layer getLowerLayer] getRoutingLevel] + 0.5}]
  }
  if {$level >= 1 && $level <= $top_level && [$layer getResistance] <= 0} {
    fail "no resistance for [$layer getName] in [setting RULES] or [setting VIA_RC]"
  }
}
note "ohm per square from [setting RULES]: [join $sheet_used {, }]"
note "ohm per cut from [setting VIA_RC]: [join $cut_used {, }]"

# Lane pins on the rail
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane} {
    continue
  }
  lappend lanes $inst
  foreach iterm [$inst getITerms] {
    if {[regexp "^${net}_\\d+\$" [[$iterm getMTerm] getName]]} {
      $iterm connect $supply_net
    }
  }
}
if {[llength $lanes] == 0} {
  fail "[setting DEF] places no $lane"
}

# Instance power
# Sign-off's power run gives every instance of the layout, lanes at zero.
# A lane takes the power of its own sign-off run.
set power [dict create]
set handle [open [setting POWER]]
gets $handle header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  fail "[setting POWER] does not start with the instance ... total_w header"
}
set row 1
while {[gets $handle line] >= 0} {
  incr row
  set fields [split $line \t]
  set watts [lindex $fields end]
  if {[llength $fields] != 6 || ![string is double -strict $watts]} {
    fail "cannot read line $row of [setting POWER]: $line"
  }
  dict set power [lindex $fields 0] $watts
}
close $handle
set unpowered {}
set top_power 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq $lane} {
    set watts $lane_power
  } elseif {[dict exists $power $name]} {
    set watts [dict get $power $name]
    set top_power [expr {$top_power + $watts}]
  } else {
    lappend unpowered $name
    continue
  }
  dict unset power $name
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}
if {[llength $unpowered] > 0} {
  fail "[llength $unpowered] instances have no row in [setting POWER], such as [lindex $unpowered 0]"
}
if {[dict size $power] > 0} {
  fail "[dict size $power] rows of [setting POWER] name no instance of [setting DEF], such as [lindex [dict keys $power] 0]"
}
note [format "power %.3f mW: %d %s at %.3f mW and %.3f mW of the top's own cells from %s" \
  [expr {($top_power + [llength $lanes] * $lane_power) * 1000}] [llength $lanes] $lane \
  [expr {$lane_power * 1000}] [expr {$top_power * 1000}] [setting POWER]]

# Sources on the rail's straps
# The solver takes a source file of x, y, size and voltage. A source that
# misses the rail's top-layer shapes goes to the nearest node without a
# word, so each source is held to a shape of its rail here.
set source_voltage [expr {[$supply_net getSigType] eq "GROUND" ? 0.0 : $supply}]
set source_file $out/$net.sources
set handle [open $source_file w]
foreach source $sources {
  lassign $source layer x y
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level != $top_level} {
    fail "source at ($x, $y) is on $layer, but the top layer of $net is level $top_level"
  }
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set size 0
  if {[dict exists $straps $layer]} {
    foreach box [dict get $straps $layer] {
      lassign $box x1 y1 x2 y2
      if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
        set size [expr {min($x2 - $x1, $y2 - $y1)}]
      }
    }
  }
  if {$size == 0} {
    fail "source at ($x, $y) on $layer touches no $net shape"
  }
  puts $handle [format "%.4f,%.4f,%.4f,%.4f" $x $y [expr {double($size) / $dbu}] $source_voltage]
}
close $handle

# Solve
set solve_start [clock milliseconds]
set voltage_file $out/$net.voltage.csv
file delete -force $voltage_file
set options [list -net $net -vsrc $source_file -voltage_file $voltage_file]
if {[setting CURRENTS 0] eq "1"} {
  lappend options -enable_em -em_outfile $out/$net.current.csv
}
# A ground rail's drop is taken against the supply of the power nets.
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $supply
  }
}
if {[catch {analyze_power_grid {*}$options} message]} {
  fail "solver: $message"
}
if {![file isfile $voltage_file]} {
  fail "solver wrote no $voltage_file"
}
set solve_seconds [expr {([clock milliseconds] - $solve_start) / 1000}]

# Model facts for the split
set handle [open $out/$net.model w]
puts $handle "net $net"
puts $handle "supply_v $supply"
puts $handle "layout [setting DEF]"
puts $handle "lane $lane [llength $lanes] [format %.6f [expr {$lane_power * 1000}]] [setting LANE_REPORT]"
puts $handle "lane_pins $pieces"
puts $handle "top_power_mw [format %.6f [expr {$top_power * 1000}]] [setting POWER]"
puts $handle "sources [llength $sources] [setting CONFIG]"
puts $handle "solve_s $solve_seconds"
puts $handle "run_s [expr {([clock milliseconds] - $started) / 1000}]"
close $handle
puts "IR_TOP DONE $net: $voltage_file, solved in $solve_seconds s"
exit 0
