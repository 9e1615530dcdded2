# Release 1.3 global placement: the level's own stage with the spare groups
#
# The first global placement is followed by the spare groups of the grid, so that the
# stitching, which comes next and orders the flops by place, takes their flops into the
# chains. In the top, the group beside the TAP goes in before the next placement, after the
# stitching, so that its flops on tck stay out of the chains.

source [file join [file dirname [file normalize [info script]]] spare.tcl]

rename global_placement spare::global_placement_base
proc global_placement {args} {
  global out level
  if {$spare::grid_done && !$spare::tap_done && $level eq "vrc_top"} {
    set spare::tap_done 1
    spare::insert_tap_group $spare::next_index
    global_connect
    spare::hold
    spare::report $out/reports/spare_groups.txt
  }
  spare::global_placement_base {*}$args
  if {!$spare::grid_done} {
    set spare::grid_done 1
    set spare::next_index [spare::insert_grid]
    global_connect
    spare::hold
    spare::report $out/reports/spare_groups.txt
  }
}

source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(LEVEL) place_global.tcl]
if {!$spare::grid_done || ($level eq "vrc_top" && !$spare::tap_done)} {
  error "place_global: the spare groups were not all placed"
}
