# Partition, memory test

set clk_period 952
source constraints/vrc_part_clocks.sdc

# Hold scan and test mode off while the memory test engine runs on the core clock
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/vrc_part_ports.sdc
