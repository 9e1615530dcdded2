# Partition detailed route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/route.tcl
set clock_tree_built 1
load_stage groute
set_propagated_clock [all_clocks]

# Route on the tracks
set report $out/reports/${stage}_drc.rpt
detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

# Fill the rows
fill_rows
report_router_violations $stage $report
save_stage route
