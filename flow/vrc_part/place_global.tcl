# Partition global placement and scan stitching

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/pins.tcl
load_stage scan_swap
set density [placement_density]

# Place once for wire length, so that the chains can follow the flops' places
global_placement -density $density

# Stitch the chains by location. A lockup latch ends each chain because the next segment
# of a chain at the top lies behind the partition boundary.
lassign [stitch_chains part [ports_of scan_in] [ports_of scan_out] 1 $out/reports/scan_chains.txt] \
  count flops shortest longest lockups
puts "place_global: $count chains, $flops flops, $shortest to $longest a chain, $lockups lockup latches"

# Supply the lockup latches and buffers just added
global_connect

# Place again for timing, from where the cells stand
global_placement -timing_driven -incremental -density $density
report_modes place_global
save_stage place_global
