# Block top of the 1.10 GHz grade, functional mode

set clk_period 909
source constraints/grade/vrc_top_clocks.sdc

# Hold scan off in normal operation
set_case_analysis 0 [get_ports scan_en]

# Select pclk at the APB clock mux, as test_mode is low
set_case_analysis 0 [get_pins {u_pclk_mux.u_inv/A u_pclk_mux.u_ao22/B2}]

source constraints/grade/vrc_top_ports.sdc

# APB and core
# The configuration transfer and the register snapshot cross by request and acknowledge
# through two-flop synchronizers, with the data held until the acknowledge returns.
# Bound every such path to one core period, which is less than the synchronizer's latency.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Scan ports
# The tester changes scan_in and strobes scan_out once a 10 ns shift cycle in every mode, and
# these ports reach only the heads and tails of the chains. Bound their paths to ten core
# cycles, which fit in a shift cycle, with the shift mode's budgets, also where a chain starts or
# ends in the pclk domain.
set_max_delay 9090 -from [get_ports {scan_in[*]}]
set_max_delay 9090 -to [get_ports {scan_out[*]}]
