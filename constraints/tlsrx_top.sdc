# tlsrx_top, functional mode (ps, fF)

# Clocks
# Both come from one source, ctrl_clk at exactly twice the period with rising
# edges aligned, so every path between them is timed as synchronous.
create_clock -name clk -period 943.3 [get_ports clk]
create_clock -name ctrl_clk -period 1886.6 [get_ports ctrl_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Ideal clocks until the trees are built. The flow sets clock_tree_built
# after clock tree synthesis and reads this file again, so the port budgets
# then count from the registers' mean clock arrival.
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

# Slew limit
# The lanes' timing views give their input pins no limit, so repair left
# the lanes' reset and scan nets with up to 6.6 ns of slew. The cells' own
# 320 ps is set on the whole design.
set_max_transition 320 [current_design]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]

# Receive stream
set rx_inputs [get_ports -filter "direction == input" rx_*]
set_input_delay {*}$core -max 377 $rx_inputs
set_input_delay {*}$core -min 0 $rx_inputs
set_output_delay {*}$core -max 377 [get_ports rx_tready]
set_output_delay {*}$core -min 0 [get_ports rx_tready]

# Registers
set axil_inputs [get_ports -filter "direction == input" axil_*]
set_input_delay {*}$control -max 850 $axil_inputs
set_input_delay {*}$control -min 0 $axil_inputs
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_output_delay {*}$control -max 850 $axil_outputs
set_output_delay {*}$control -min 0 $axil_outputs

# Write manager
set wr_inputs [get_ports -filter "direction == input" wr_*]
set_input_delay {*}$core -max 472 $wr_inputs
set_input_delay {*}$core -min 0 $wr_inputs
set wr_outputs [get_ports -filter "direction == output" wr_*]
set_output_delay {*}$core -max 472 $wr_outputs
set_output_delay {*}$core -min 0 $wr_outputs

# Completions
set_input_delay {*}$core -max 424 [get_ports cpl_ready]
set_input_delay {*}$core -min 0 [get_ports cpl_ready]
set cpl_outputs [get_ports -filter "direction == output" cpl_*]
set_output_delay {*}$core -max 424 $cpl_outputs
set_output_delay {*}$core -min 0 $cpl_outputs

# Resets and scan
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
set core_inputs [concat [get_ports {rst_n scan_en}] [scan_ports scan_in* {scan_in[288]}]]
set_input_delay {*}$core -max 472 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set control_inputs [get_ports {ctrl_rst_n scan_in[288]}]
set_input_delay {*}$control -max 472 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set core_scan_outputs [scan_ports scan_out* {scan_out[288]}]
set_output_delay {*}$core -max 472 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$control -max 472 [get_ports {scan_out[288]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[288]}]

# Scan data at the lanes' pins
# In this mode scan_en is held low, so a lane's scan_in pins reach only the
# scan inputs of flops that take their data input, and its scan_out pins
# carry only what the chains' last flops hold; neither path carries data
# that the function uses. The links run up to the die's width, from the
# scan ports on the west edge to the lanes' pins, and shift mode times them
# at the tester's clock. The scan isolation check (make check-scan-isolation)
# proves both claims: on the lane's netlist for scan_in, and on the top's
# for scan_out, which reaches only the stage flops and through them only
# the scan_out ports.
set lanes [get_cells -filter "ref_name == tlsrx_lane" *]
set_false_path -through [get_pins -of_objects $lanes -filter "direction == input && name =~ scan_in*"]
set_false_path -through [get_pins -of_objects $lanes -filter "direction == output && name =~ scan_out*"]
