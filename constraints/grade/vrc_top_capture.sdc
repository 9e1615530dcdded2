# Block top of the 1.10 GHz grade, at-speed capture

set clk_period 909
source constraints/grade/vrc_top_clocks.sdc

# Hold the scan muxes on the functional paths between the two capture pulses
set_case_analysis 0 [get_ports scan_en]

# Clock the APB registers from clk, as the scan instruction holds test_mode high
set_case_analysis 1 [get_pins {u_pclk_mux.u_inv/A u_pclk_mux.u_ao22/B2}]

source constraints/grade/vrc_top_ports.sdc

# APB ports
# The APB registers run on clk here, so only the APB ports, timed on pclk, still cross.
# The tester holds them for a whole pclk cycle, so bound them to one pclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Scan ports
# The tester changes scan_in and strobes scan_out once a 10 ns shift cycle in every mode, and
# these ports reach only the heads and tails of the chains. Bound their paths to ten core
# cycles, which fit in a shift cycle, with the shift mode's budgets, also where a chain starts or
# ends in the pclk domain.
set_max_delay 9090 -from [get_ports {scan_in[*]}]
set_max_delay 9090 -to [get_ports {scan_out[*]}]
