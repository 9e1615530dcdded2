# Partition of the 1.10 GHz grade, functional mode

set clk_period 909
source constraints/grade/vrc_part_clocks.sdc

# Hold scan and test mode off in normal operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/grade/vrc_part_ports.sdc

# Scan ports
# The tester changes scan_in and strobes scan_out once a 10 ns shift cycle in every mode, and
# these ports reach only the heads and tails of the chains. Bound their paths to ten core
# cycles, which fit in a shift cycle, as at the top.
set_max_delay 9090 -from [get_ports {scan_in[*]}]
set_max_delay 9090 -to [get_ports {scan_out[*]}]
