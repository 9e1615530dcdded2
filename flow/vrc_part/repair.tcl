# Partition timing repair behind the clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/place.tcl
source $flow_dir/common/clock.tcl

# Read the constraints again with the tree built, so that port delays count from the mean
# clock arrival of the registers
set clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_modes cts_loaded 1

# Repair setup, then hold at both corners. Keep 5 ps of hold in hand for routing and for
# the top, where flat timing reads hold inside a block a few ps worse than the block alone.
repair_timing -setup -setup_margin 10
report_hold_ends $stage

# Free the delay cells for hold alone. The platform bars every xp cell, which takes the HB
# cells too, and plain buffers took 15% more cells in the partition for the same delay.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5

# Legalize and supply the new cells
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_tree $stage
report_placement $stage 1
save_stage repair
