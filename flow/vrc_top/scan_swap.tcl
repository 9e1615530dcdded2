# Top scan flop swap

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan.tcl
load_stage pins

# Keep the test mode synchronizer out of the chains. It selects the APB clock, which must
# stay on clk while the chains shift; scanned, it took the shifted data and stopped the APB
# registers' clock.
rename scan_candidates all_scan_candidates
proc scan_candidates {} {
  lmap inst [all_scan_candidates] {
    if {[regexp {^u_test_mode_sync[./]} [$inst getName]]} {
      continue
    }
    set inst
  }
}

# Swap the flops, and give clock gates whose test enable was tied off the scan enable
set swapped [swap_scan_flops scan_en]
set gates [connect_gate_enables scan_en]
set block [ord::get_db_block]
global_connect
puts "scan_swap: $swapped flops swapped, $gates clock gate enables moved to scan_en"

# Count what stays out of the chains
set kept [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    dict incr kept $master
  }
}
set report [open $out/reports/scan_swap.txt w]
puts $report "scan flops $swapped"
puts $report "clock gate enables moved to scan_en $gates"
dict for {master count} $kept {
  puts $report "left unscanned $master $count"
  puts "scan_swap: left unscanned $master $count"
}
close $report
save_stage scan_swap
