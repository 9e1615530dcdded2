# Hand-off views read back in a fresh timing session

source [file join [file dirname [file normalize [info script]]] handoff_design.tcl]
set mode $::env(MODE)
set sdc [input_file $::env(SDC)]
set session ${level}_${mode}_$corner
set summary_path $out/$session.txt
file delete $summary_path
set summary [open $summary_path.partial w]
puts $summary "session $session"
puts $summary "netlist $netlist"
puts $summary "spef $spef"
puts $summary "sdc $sdc"

# Cells that no Liberty gives become empty boxes; only fill and tap cells may
set boxes [dict create]
foreach cell [get_cells -hierarchical * -filter "is_hierarchical==0"] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    dict incr boxes [get_property $cell ref_name]
  }
}
dict for {name count} $boxes {
  puts $summary "empty_box $name $count"
}

# Read the constraints alone, then the wires once more, as their loads came after the wires.
# The verdict reads the warnings between the marks in the log.
marked constraints read_sdc $sdc
marked wires read_spef $spef
puts "$session: read $sdc"

# Drivers that the wires leave unannotated, those that drive nothing aside
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net {}
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  }
  if {$net eq "NULL"} {
    continue
  }
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
    puts $summary "unannotated $name"
  }
}
puts $summary "unannotated_count $unannotated"

# Time every check that sign-off times: recovery and removal, and clock gating
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Worst slack of setup and hold over every path group, which the timer gives in seconds
foreach {delay check} {max setup min hold} {
  set slack [expr {[sta::worst_slack_cmd $delay] * 1e12}]
  if {abs($slack) > 1e9} {
    error "no $check path is timed"
  }
  puts $summary [format "%s %.6f" $check $slack]
  puts [format "%s: worst %s slack %.3f ps" $session $check $slack]
  report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded -digits 4 > $out/${session}_$check.rpt
}

# Close the summary under its final name, so that a session that stops early leaves none
puts $summary "elapsed_s [expr {[clock seconds] - $started}]"
puts $summary "complete"
close $summary
file rename -force $summary_path.partial $summary_path
puts "$session: wrote $summary_path"
