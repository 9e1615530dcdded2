# Partition clock, 1.10 GHz grade

set_units -time ps -capacitance fF

# Core clock, at the period that the mode file sets
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
