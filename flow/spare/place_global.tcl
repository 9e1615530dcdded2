# Release 1.3 global placement with spare groups

source [file join [file dirname [file normalize [info script]]] spare.tcl]

# Ungated clocks of the scan flops, spares aside
proc spare::clock_count {} {
  set clocks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      dict set clocks [spare::ungated_clock $inst] 1
    }
  }
  puts "spare: registers on [dict size $clocks] ungated clocks"
  return [dict size $clocks]
}

# Add the grid's groups after the first placement, so that the stitching, which orders the
# flops by place, takes their flops into the chains. Add the TAP's group after the stitching,
# so that its flops on tck stay out of them.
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
  set incremental [expr {$spare::grid_done}]
  spare::global_placement_base {*}$args
  if {$incremental} {
    # The groups stood firm while the other cells were placed around them. From here on they
    # are placed like any cell, so that legalization can move one off a cell that later stages
    # fix in place, such as a buffer of the clock H.
    spare::release
  }
  if {!$spare::grid_done} {
    # Where the registers hang on more than one clock, place once more for timing before the
    # groups take the clock of the registers around them, so that those registers stand
    # about where they end
    global density
    if {[spare::clock_count] > 1} {
      spare::global_placement_base -timing_driven -incremental -density $density
    }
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
