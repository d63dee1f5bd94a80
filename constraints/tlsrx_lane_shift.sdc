# tlsrx_lane, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ideal clock until the tree is built, as in functional mode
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
# The staging SRAM has a typical view only, so its delays carry 10 % in place of 5 %.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The tester owns 2,500 ps at the top's pins, and a lane's scan ports are
# wired to those pins across up to the die's length (about 1,040 um, four
# column segments of about 175 ps). We give the outside 3,500 ps each way.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set lane_inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 3500 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs

set lane_outputs [all_outputs]
set_output_delay {*}$core -max 3500 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs
