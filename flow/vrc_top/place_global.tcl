# Top global placement and scan stitching

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/pins.tcl
load_stage scan_swap
set density [placement_density]

# Place once for wire length, so that the chains can follow the flops' places
global_placement -density $density

# Pass the partitions' chains through to the first scan ports, in instance order, and
# stitch the top's own flops into the rest. The partitions end their chains in lockup
# latches, and the top's chains end at the ports.
set in_ports [ports_of scan_in]
set out_ports [ports_of scan_out]
set passed [pass_partition_chains {u_part0 u_part1 u_part2 u_part3} 0 $out/reports/scan_partition_chains.txt]
lassign [stitch_chains top [lrange $in_ports $passed end] [lrange $out_ports $passed end] 0 \
  $out/reports/scan_chains.txt] count flops shortest longest lockups
puts "place_global: $passed partition chains passed through; $count top chains, $flops flops, $shortest to $longest a chain, $lockups lockup latches"

# Supply the lockup latches and buffers just added
global_connect

# Place again for timing, from where the cells stand
global_placement -timing_driven -incremental -density $density
report_modes place_global
save_stage place_global
