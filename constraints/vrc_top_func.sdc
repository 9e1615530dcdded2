# Block top, functional mode

set clk_period 952
source constraints/vrc_top_clocks.sdc

# Hold scan off in normal operation
set_case_analysis 0 [get_ports scan_en]

# Select pclk at the APB clock mux, as test_mode is low
set_case_analysis 0 [get_pins {u_pclk_mux.u_inv/A u_pclk_mux.u_ao22/B2}]

source constraints/vrc_top_ports.sdc

# APB and core
# The configuration transfer and the register snapshot cross by request and acknowledge
# through two-flop synchronizers, with the data held until the acknowledge returns.
# Bound every such path to one core period, which is less than the synchronizer's latency.
set_max_delay 952 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Scan ports
# The tester drives scan_in and reads scan_out only while shifting, so outside shift mode
# these ports carry no timed data. The partitions' views keep their scan arcs for shift mode,
# so cut the ports here rather than through case analysis.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
