# tlsrx_lane, functional mode (ps, fF)

# Clock
create_clock -name clk -period 943.3 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ideal clock until the tree is built. The flow sets clock_tree_built after
# clock tree synthesis and reads this file again, so the port budgets then
# count from the registers' mean clock arrival.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Scan enable held low: functional paths only, and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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
# Every lane port meets a register of the top's column pipeline within one
# cycle. Outside the lane such a path carries the top register's clock to
# output (about 62 ps at SS) and up to one lane column of buffered wire
# (260 um, about 175 ps with the 5 % derate), or that wire and the top
# register's setup. We give the top 300 ps each way, and the lane keeps
# 943.3 - 28 - 300 = 615 ps for its own side of every port path.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set lane_inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 300 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs

set lane_outputs [all_outputs]
set_output_delay {*}$core -max 300 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs
