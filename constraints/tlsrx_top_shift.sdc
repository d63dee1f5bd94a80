# tlsrx_top, scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Ideal clocks until the trees are built, as in functional mode
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Scan enable held high: every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Slew limit
# The lanes' timing views give their input pins no limit, so repair left
# the lanes' reset and scan nets with up to 6.6 ns of slew. The cells' own
# 320 ps is set on the whole design.
set_max_transition 320 [current_design]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, the tester's 2,500 ps of the 10 ns period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]

# Scan ports by chain
# The ctrl_clk flops form the top's first chain (bit 288), so that chain's
# ports take ctrl_clk and every other scan port clk.
proc scan_ports {pattern clock_chain} {
  set ports {}
  foreach port [get_ports $pattern] {
    if {[get_full_name $port] ne $clock_chain} {
      lappend ports $port
    }
  }
  return $ports
}

# Ports of the core clock
set core_inputs [concat [get_ports -filter "direction == input" {rx_* wr_* cpl_* rst_n scan_en}] \
  [scan_ports scan_in* {scan_in[288]}]]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [concat [get_ports -filter "direction == output" {rx_* wr_* cpl_*}] \
  [scan_ports scan_out* {scan_out[288]}]]
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports of the control clock
set control_inputs [get_ports -filter "direction == input" {axil_* ctrl_rst_n scan_in[288]}]
set_input_delay {*}$control -max 2500 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set control_outputs [get_ports -filter "direction == output" {axil_* scan_out[288]}]
set_output_delay {*}$control -max 2500 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs
