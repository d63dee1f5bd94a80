# Bad case for the clock slew check: a clock-path limit that the one BUFx2 leaf cannot meet (ps)
create_clock -name clk -period 1000 [get_ports clk]
set_max_transition -clock_path 20 [get_clocks clk]
set_input_delay 100 -clock clk [get_ports data_in]
set_output_delay 100 -clock clk [get_ports data_out]
