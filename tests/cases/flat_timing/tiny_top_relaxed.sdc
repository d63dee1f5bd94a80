# Good case for the flat timing check: a period that every path meets (ps)
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 10 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
