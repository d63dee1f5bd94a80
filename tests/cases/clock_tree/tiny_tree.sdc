# Clock of the clock tree check's bad cases (ps)
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports data_in]
set_output_delay 100 -clock clk [get_ports data_out]
