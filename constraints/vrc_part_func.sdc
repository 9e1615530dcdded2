# Partition, functional mode

set clk_period 952
source constraints/vrc_part_clocks.sdc

# Hold scan and test mode off in normal operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/vrc_part_ports.sdc
