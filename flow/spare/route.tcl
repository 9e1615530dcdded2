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
set closed 0
if {$worst ne "" && $worst < 0} {
  save_stage route_before_eco
  set closed 1
  spare::eco $report
  report_router_violations $stage $report
  save_stage route
}
# Route again the nets that drive a pin past its slew limit and run far longer than their
# pins' span, else repair their slew by sizing and buffering
proc slew_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  return [dict keys $nets]
}
set slew [slew_nets]
for {set round 1} {[llength $slew] > 0 && $round <= 3} {incr round} {
  puts "route: [llength $slew] nets drive a pin past its slew limit: [lrange $slew 0 4]"
  if {!$closed} {
    save_stage route_before_eco
    set closed 1
  }
  set snapshot [cell_snapshot]
  global_route -start_incremental
  set detoured 0
  foreach name $slew {
    set net [[ord::get_db_block] findNet $name]
    set box [spare::pin_box $net {}]
    if {$box ne "" && [$net getWire] ne "NULL"} {
      lassign $box x0 y0 x1 y1
      set length [expr {[[$net getWire] getLength] / 1000.0}]
      set span [expr {($x1 - $x0 + $y1 - $y0) / 1000.0}]
      if {$length > 1.5 * $span + 10.0} {
        puts [format "route: route %s again, %.1f um for pins %.1f um apart" $name $length $span]
        odb::dbWire_destroy [$net getWire]
        incr detoured
      }
    }
  }
  if {$detoured == 0} {
    repair_design
    detailed_placement
    global_connect
  }
  puts "route: released the wires of [release_changed_nets $snapshot] nets for slew"
  global_route -end_incremental
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
  spare::time_wires slew_round$round
  set slew [slew_nets]
}
if {[llength $slew] > 0} {
  error "route: [llength $slew] nets still drive a pin past its slew limit"
}
if {$closed} {
  report_router_violations $stage $report
  save_stage route
}
spare::report_fill $out/reports/route_decap.txt
