# Routing steps and reports

# Route globally and write the congestion map. The router stops the stage on overflow,
# since detailed routing would not close it, and leaves the map for the diagnosis.
proc route_globally {stage} {
  global out
  set report $out/reports/${stage}_congestion.rpt
  file delete $report
  global_route -congestion_report_file $report
  set markers [congestion_markers $report]
  puts "route $stage: global route leaves $markers overflowing gcells (see $report)"
  set file [open $out/reports/${stage}_overflow.txt w]
  puts $file "overflowing gcells $markers"
  close $file
}

proc congestion_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  return $markers
}

# Markers in a router report
proc drc_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $markers
}

# Fill the rows once the wires stand, and supply the fill. Each threshold's cells need fill
# of their own implant beside them.
proc fill_rows {} {
  set fillers {}
  foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}

proc report_router_violations {stage report} {
  global out
  set count [drc_markers $report]
  set file [open $out/reports/${stage}_violations.txt w]
  puts $file "router violations $count"
  close $file
  puts "route $stage: $count router violations (see $report)"
}


# Place and master of every cell, to find what a repair on a routed design changed
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $cells
}

# Remove the wires of the signal nets on cells that are new, moved or resized since the
# snapshot, so that the router routes them again
proc release_changed_nets {snapshot} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set released 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  return $released
}
