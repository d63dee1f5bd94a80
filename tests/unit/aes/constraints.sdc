# Unit timing constraints of the AES core at SS
create_clock -name clk -period 943.3 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [delete_from_list [all_inputs] [get_ports clk]]
set_load 2.0 [all_outputs]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
