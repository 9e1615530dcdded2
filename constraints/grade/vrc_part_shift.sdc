# Partition of the 1.10 GHz grade, scan shift

set clk_period 10000
source constraints/grade/vrc_part_clocks.sdc

# Hold the scan muxes on the chains while the tester shifts
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/grade/vrc_part_ports.sdc
