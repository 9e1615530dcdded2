# Top global route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/place.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl
set clock_tree_built 1
load_stage repair
set_propagated_clock [all_clocks]

# Route on the gcell grid, and stop here on overflow
route_globally $stage

# Repair what the routes cost, then legalize and route the changed nets again. Hold is
# mended here only where it fails, as in the partition: a margin of 5 ps padded 1,200 ends
# and the spine no longer routed. Slew and load are not repaired again here: that added
# 6,900 buffers on the nets that cross the partitions, which no limit asked for, and the
# spine then overflowed. Setup is repaired by sizing alone: with buffering allowed, a run
# whose partition views differed by two resized cells put 5,611 buffers in the spine, and
# the detailed route did not converge. Sizing met setup where buffering was not needed.
estimate_parasitics -global_routing
report_modes ${stage}_routed 1
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_buffering
repair_timing -hold -hold_margin -0.5
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $out/reports/${stage}_incremental_congestion.rpt

# Report
estimate_parasitics -global_routing
report_clock_tree $stage
report_placement $stage 1
save_stage groute
