# Flat timing of the block

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# Worst slack, total negative slack and failing endpoints of setup and hold
foreach {delay check} {max setup min hold} {
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    puts $summary "$check none"
    continue
  }
  set path [lindex $worst 0]
  set wns [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set tns 0.0
  set failing 0
  foreach end_path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end_path slack]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  puts $summary [format "%s wns %.1f tns %.1f failing %d from %s to %s" $check $wns $tns $failing $start $end]
  puts [format "%s: %s wns %.1f ps, tns %.1f ps, %d failing endpoints" $session $check $wns $tns $failing]

  # Keep the worst paths of each group
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out/${session}_$check.rpt
}

# Worst setup path that ends in the merge, whose cells the flat netlist names u_merge.*
set merge_cells [get_cells -quiet {u_merge.* u_merge/*}]
set merge_paths {}
if {[llength $merge_cells]} {
  set merge_paths [find_timing_paths -path_delay max -to $merge_cells -group_path_count 1 -sort_by_slack]
}
if {[llength $merge_paths] == 0} {
  puts $summary "merge_setup none [llength $merge_cells] cells"
} else {
  set path [lindex $merge_paths 0]
  foreach candidate $merge_paths {
    if {[get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  puts $summary [format "merge_setup slack %.1f from %s to %s cells %d" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [llength $merge_cells]]
  puts [format "%s: worst setup into u_merge %.1f ps" $session [get_property $path slack]]
  report_checks -path_delay max -to $merge_cells -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out/${session}_merge_setup.rpt
}

# Worst paths across a partition boundary, and the crossing from the partitions' hit_data pins to
# the merge's arrive_data registers, which release 1.0 closed with the least slack
set boundary_pins [get_pins -quiet {u_part0/* u_part1/* u_part2/* u_part3/*}]
set arrive_cells [get_cells -quiet {u_merge.arrive_data* u_merge/arrive_data*}]
foreach {delay check} {max setup min hold} {
  foreach {name through to} [list boundary $boundary_pins {} crossing [get_pins -quiet {u_part*/hit_data[*]}] $arrive_cells] {
    set paths {}
    if {[llength $through] && ($to eq "" || [llength $to])} {
      set options [list -path_delay $delay -through $through -group_path_count 1 -sort_by_slack]
      if {$to ne ""} {
        lappend options -to $to
      }
      set paths [find_timing_paths {*}$options]
    }
    if {[llength $paths] == 0} {
      puts $summary "${name}_$check none"
      continue
    }
    set path [lindex $paths 0]
    foreach candidate $paths {
      if {[get_property $candidate slack] < [get_property $path slack]} {
        set path $candidate
      }
    }
    puts $summary [format "%s_%s slack %.1f from %s to %s" $name $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts [format "%s: worst %s across the %s %.1f ps" $session $check $name [get_property $path slack]]
  }
}

# List the endpoints that no constraint reaches
check_setup -unconstrained_endpoints -verbose > $out/${session}_unconstrained.txt
puts $summary "unconstrained_report $out/${session}_unconstrained.txt"

finish_summary
