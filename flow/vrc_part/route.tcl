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

# Repair slew and load on the extracted wires with scan_en and test_mode free, and route the
# changed nets again. Every mode holds both by case analysis, which hides their buffer trees
# from the timer: on the 62% outline an INVx1 in the scan_en tree left 0.39 ns of slew at SS,
# against the library's 0.32.
set snapshot [cell_snapshot]
global_route -start_incremental
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${stage}_extracted.spef
read_spef $out/${stage}_extracted.spef
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode [lindex $modes 0]
repair_design
detailed_placement
global_connect
puts "route: released the wires of [release_changed_nets $snapshot] nets for the repair"
global_route -end_incremental
detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

# Fill the rows
fill_rows
report_router_violations $stage $report
save_stage route
