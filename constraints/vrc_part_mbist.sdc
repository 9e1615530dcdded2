# Partition, memory test

set clk_period 952
source constraints/vrc_part_clocks.sdc

# Hold scan and test mode off while the memory test engine runs on the core clock
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/vrc_part_ports.sdc

# Scan ports
# The chains end on lockup latches that open half a cycle late, and scan_out feeds only the
# top's scan_out ports, which the tester reads while shifting alone; outside shift mode the
# ports carry no timed data, as at the top.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
