# Partition of the 1.10 GHz grade, timing views

# Leave scan_en and test_mode free, so that the views keep the arcs of both the functional
# and the scan paths, which the top times in its own modes.
set clk_period 909
source constraints/grade/vrc_part_clocks.sdc
source constraints/grade/vrc_part_ports.sdc
