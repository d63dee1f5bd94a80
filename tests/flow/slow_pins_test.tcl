# The ECO's slow-pin reader (flow/scripts/slew_nets.tcl) takes the timer's report
# and stops on a line it cannot read. Run from the root: tclsh tests/flow/slow_pins_test.tcl
# Prints the pins read from a good report, then the refusal of a bad one.
namespace eval utl { proc error {tool n msg} { puts "ERROR $tool-$n $msg"; return -code error $msg } ; proc info {args} {}; proc warn {args} {} }
proc set_max_transition {args} {}
proc current_design {} {}
proc with_output_to_variable {var body} { upvar 1 $var v; set v $::fake }
source flow/scripts/slew_nets.tcl
set ::fake "max slew\n\nPin                                     Limit     Slew    Slack\n---------------------------------------------------------------\nu_table/_5102_/A                      305.000  952.575 -647.575 (VIOLATED)\n"
set good [slow_pins]
puts "good: $good"
if {[llength $good] != 1} { exit 1 }
set ::fake "max slew\nu_table/_5102_/A   305.000  952.575 -647.575 (VIOLATED)\nsomething the report never said\n"
if {[catch {slow_pins} e]} { puts "bad input refused: $e" } else { puts "bad input passed: $e"; exit 1 }
