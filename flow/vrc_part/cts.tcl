# Partition clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan.tcl
load_stage place
set block [ord::get_db_block]

# Time clock wires as routed on M5: the platform's estimate takes 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5

# Take the SRAMs off the net while the tree is built, so that they do not form a tree of
# their own clocked ahead of the registers that they talk to
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# Build the tree from the clock pin in the middle of the spine edge
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable {*}[expr {[info exists cts_options] ? $cts_options : {}}]

# Hang each SRAM on the nearest leaf of the register tree, through a buffer of its own
# beside its clock pin: an SRAM clock pin takes 25 fF, as much as 60 registers
set leaves [clock_leaves]
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
foreach entry $srams {
  lassign $entry inst old
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list [lindex $leaf 0] $distance]
    }
  }
  set source [expr {$best eq "" ? $old : [lindex $best 0]}]
  set name [regsub -all {[./\\\[\]]} [$inst getName] _]
  set buffer [odb::dbInst_create $block $buffer_master clock_buffer_$name]
  set net [odb::dbNet_create $block clock_net_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x [[$inst getBBox] yMax]
  $buffer setPlacementStatus PLACED
}

# Legalize the tree's cells and report it
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
global_connect
check_placement -verbose
report_clock_latency > $out/reports/cts_latency.rpt
report_clock_skew > $out/reports/cts_skew.rpt
report_clock_latency
report_clock_skew
save_stage cts
