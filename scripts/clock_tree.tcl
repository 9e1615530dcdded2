# Clock tree of the flat block

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# Slew at every pin of the clock network: buffers, gates, muxes and register clock pins
set slews [open $out/${session}_slews.txt w]
set count 0
foreach pin [get_pins -hierarchical * -filter "is_hierarchical==0"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set cell [get_property [get_property $pin instance] ref_name]
  puts $slews [format "%s %s %s %s %.2f" [get_full_name $pin] $cell [get_property $pin direction] \
    [join [lsort [lmap clock $clocks {get_name $clock}]] ,] [get_property $pin slew_max]]
  incr count
}
close $slews
puts $summary "slews $out/${session}_slews.txt $count"
puts "$session: slews at $count clock pins"

# Late arrival at every register and SRAM clock pin that the core clock may reach, both edges,
# so that a pin reached through an inversion can be told apart. The clocks that do reach each
# pin in this mode are listed too, because all_registers passes the APB clock mux whatever
# its case analysis selects.
set latches [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -level_sensitive] {
  dict set latches [get_full_name $pin] 1
}
set registers [open $out/${session}_registers.txt w]
set count 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set name [get_full_name $pin]
  set instance [get_property $pin instance]
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    set kind sram
  } elseif {[dict exists $latches $name]} {
    set kind latch
  } else {
    set kind flop
  }
  set clocks [join [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]] ,]
  puts $registers [format "%s %s %s %s %.2f %.2f" $name [get_property $instance ref_name] $kind \
    [expr {$clocks eq "" ? "none" : $clocks}] [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  incr count
}
close $registers
puts $summary "registers $out/${session}_registers.txt $count"
puts "$session: arrivals at $count register clock pins"

# Arrival at each partition's clock pin, where the top's share of the tree ends. A module pin
# has no arrival of its own, so take the earliest at the cells that the pin's wire reaches
# inside the partition.
foreach partition $partitions {
  set name [get_full_name $partition]/clk
  set rise {}
  set fall {}
  foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction==input && is_hierarchical==0"] {
    lappend rise [get_property $pin arrival_max_rise]
    lappend fall [get_property $pin arrival_max_fall]
  }
  if {[llength $rise] == 0} {
    error "$name reaches no cell inside the partition"
  }
  puts $summary [format "partition_clock %s %.2f %.2f" $name [tcl::mathfunc::min {*}$rise] [tcl::mathfunc::min {*}$fall]]
}
puts $summary [format "clock_period clk %.2f" [get_property [get_clocks clk] period]]

finish_summary
