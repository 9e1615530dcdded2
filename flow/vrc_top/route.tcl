# Top detailed route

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

# Repair hold where it fails on the extracted wires, and route the changed nets again. The
# fill inputs come down from the north edge on long M7 wires, and extraction read their
# hold up to 8 ps worse than the global routes. The timer takes the extraction from a SPEF.
set snapshot [cell_snapshot]
global_route -start_incremental
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${stage}_extracted.spef
read_spef $out/${stage}_extracted.spef
report_modes ${stage}_extracted 1
# Keep 3 ps in hand: with -0.5 two fill inputs ended at -0.2 ps, and the views and the
# flat timing differ from the flow by a few ps
repair_timing -hold -hold_margin 3

# Repair slew and load on the extracted wires too, with scan_en free of its case analysis,
# which hides its tree from the timer. A long wire from a partition's hit_data pin ended at
# 0.36 ns of slew at SS (limit 0.32), and nothing after global routing mended it.
set scan_case [dict create]
foreach file $::env(SDC_FILES) {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regsub "^${level}\[._\]" [file rootname [file tail $file]] "" mode] && \
      [regexp {set_case_analysis\s+(\S+)\s+\[get_ports scan_en\]} $text -> value]} {
    dict set scan_case $mode $value
  }
}
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode [lindex $modes 0]
repair_design

# That repair looks at no slack: hold scan_en again as each mode holds it, and repair setup
# and hold on the same estimates.
foreach mode $modes {
  if {![dict exists $scan_case $mode]} {
    error "route: the constraints of mode $mode hold no value on scan_en"
  }
  set_mode $mode
  set_case_analysis [dict get $scan_case $mode] [get_ports scan_en]
}
set_mode [lindex $modes 0]
repair_timing -setup -setup_margin 5 -skip_buffering
repair_timing -hold -hold_margin 3
detailed_placement
global_connect
puts "route: released the wires of [release_changed_nets $snapshot] nets for the repair"
global_route -end_incremental
detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

# Size up the cells of the paths that fail setup on the new wires, without new buffers, repair
# the hold that the sizing may take, and route what changed. Once the tile buffer's macros left
# the clock H's centre a gap, the repair above split the fill_data[195] wire with a BUFx3 and
# a BUFx2 of RVT (179 ps of slew), which the estimates passed and the extracted wires failed
# by 24.4 ps at SS in func mode.
set snapshot [cell_snapshot]
global_route -start_incremental
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${stage}_rerouted.spef
read_spef $out/${stage}_rerouted.spef
report_modes ${stage}_rerouted 1
repair_timing -setup -setup_margin 5 -skip_buffering
repair_timing -hold -hold_margin 3
detailed_placement
global_connect
set released [release_changed_nets $snapshot]
puts "route: released the wires of $released nets for the sizing"
global_route -end_incremental
if {$released > 0} {
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
}

# Fill the rows
fill_rows
report_router_violations $stage $report
save_stage route
