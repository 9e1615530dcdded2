# Partition detailed route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/place.tcl
source $flow_dir/common/route.tcl
set clock_tree_built 1
load_stage groute
set_propagated_clock [all_clocks]

# Route on the tracks
set report $out/reports/${stage}_drc.rpt
detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

# Repair hold where it fails on the extracted wires, and route the changed nets again. On the
# 62% outline the routed wires left the scan_in and fill ports 1.5 ps of hold and the lanes 3 ps,
# which flat timing at the top reads no better.
set snapshot [cell_snapshot]
global_route -start_incremental
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${stage}_extracted.spef
read_spef $out/${stage}_extracted.spef
report_modes ${stage}_extracted 1
repair_timing -hold -hold_margin 5
detailed_placement
global_connect
puts "route: released the wires of [release_changed_nets $snapshot] nets for the repair"
global_route -end_incremental
detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

# Fill the rows
fill_rows
report_router_violations $stage $report
save_stage route
