# Block top clocks, 1.10 GHz grade

set_units -time ps -capacitance fF

# Core clock, at the period that the mode file sets
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock, asynchronous to the core
create_clock -name pclk -period 10000 [get_ports pclk]

# TAP clock, asynchronous to both
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 30 [get_clocks {clk pclk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk tck}]
