# Release 1.3 detailed route: the level's own stage with decap in place before routing
#
# Each detailed placement first takes fill and decap out, so that repairs find room, and
# fills the rows again after it; each detailed route fills whatever is still free first. So
# decap stands in every free row space that takes one before any wire is routed, and plain
# filler only in the gaps too narrow for a decap cell.

source [file join [file dirname [file normalize [info script]]] spare.tcl]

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
spare::report_fill $out/reports/route_decap.txt
