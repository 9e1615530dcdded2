# Partition, at-speed capture

set clk_period 952
source constraints/vrc_part_clocks.sdc

# Hold the scan muxes on the functional paths between the two capture pulses
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/vrc_part_ports.sdc
