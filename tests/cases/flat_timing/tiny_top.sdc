# Bad case for the flat timing check: a period that six inverters inside a lane cannot meet (ps)
create_clock -name clk -period 120 [get_ports clk]
set_clock_uncertainty -setup 10 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
