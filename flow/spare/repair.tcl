# Release 1.3 repair with the spare flops held

source [file join [file dirname [file normalize [info script]]] spare.tcl]

# Hold the spare flops before the first repair. They stay free until the clock tree is built,
# because a held flop stops the tree builder.
rename repair_timing spare::repair_timing_base
proc repair_timing {args} {
  if {!$spare::flops_held} {
    set spare::flops_held 1
    spare::hold_flops
  }
  spare::repair_timing_base {*}$args
}

source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(LEVEL) repair.tcl]
