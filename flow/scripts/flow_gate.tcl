# Gate on a placed database: constraints, macros and supplies
# The make target also fails on any STA warning in the log, which is how a
# constraint that matches nothing or an unconstrained endpoint shows up.

source flow/scripts/settings.tcl
set stage $::env(GATE_STAGE)
load_stage $stage
read_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set errors 0

# Unconstrained endpoints and clocking
# check_setup prints what it finds, and the make target fails on any of it.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    puts "GATE: macro [$inst getName] is not placed"
    incr errors
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "GATE: macro [$inst getName] lies outside the core"
    incr errors
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    puts "GATE: macro [$inst getName] has orientation [$inst getOrient]"
    incr errors
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "GATE: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr errors
    }
  }
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "GATE: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
if {$unconnected > 0} {
  puts "GATE: $unconnected supply pins unconnected"
  incr errors
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "GATE: power grid of $net: $message"
    incr errors
  }
}

puts "GATE: [llength $macros] macros, $errors errors"
if {$errors > 0} {
  exit 1
}
