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

# Route the nets whose wires the last repair removed, which the stage leaves unrouted when that
# repair moved no cell
set unrouted [spare::unrouted_nets]
if {$unrouted > 0} {
  puts "route: $unrouted signal nets without wires after the last repair, routed again"
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
  report_router_violations $stage $report
  save_stage route
}

# Close what setup the route left open by ECO rounds on the routed database, keeping the
# database before them
spare::restore_port_cases
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${stage}_judged.spef
read_spef $out/${stage}_judged.spef
set worst [spare::worst_setup]
puts "route: worst setup at SS [expr {$worst eq {} ? {none} : [format %.1f [expr {$worst * 1.0}]]}] over every mode, as the constraints hold the ports"
if {$worst ne "" && $worst < 0} {
  save_stage route_before_eco
  spare::eco $report
  report_router_violations $stage $report
  save_stage route
}
spare::report_fill $out/reports/route_decap.txt
