# Release 1.3 detailed route with decap

source [file join [file dirname [file normalize [info script]]] spare.tcl]

# Take fill and decap out for each legalization, so that repairs find room, and fill again
# after it. Fill whatever is free before each routing pass, so that decap never lands beside
# wires already drawn.
rename detailed_placement spare::detailed_placement_base
proc detailed_placement {args} {
  remove_fillers
  spare::detailed_placement_base {*}$args
  spare::fill
}

rename detailed_route spare::detailed_route_base
proc detailed_route {args} {
  spare::fill
  spare::detailed_route_base {*}$args
}

source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(LEVEL) route.tcl]

# Close what setup the route left open by ECO rounds on the routed database, keeping the
# database before them
set worst [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $worst] && [get_property [lindex $worst 0] slack] < 0} {
  save_stage route_before_eco
  spare::eco $report
  report_router_violations $stage $report
  save_stage route
}
spare::report_fill $out/reports/route_decap.txt
