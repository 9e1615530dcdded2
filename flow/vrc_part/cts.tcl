# Partition clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/clock.tcl
load_stage place
set block [ord::get_db_block]

# Take the SRAMs off the net while the tree is built, so that they do not form a tree of
# their own clocked ahead of the registers that they talk to
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# Build the tree from the clock pin in the middle of the spine edge
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}[expr {[info exists cts_options] ? $cts_options : {}}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each SRAM on the register tree through a buffer of its own beside its clock pin. An
# SRAM pin takes 25 fF, as much as 60 registers, and wants 50 ps of hold. Clocking it 60 ps
# (SS) ahead of the registers saves most of the hold buffers on its inputs and gives its
# read path the time, while its inputs keep over 300 ps of setup slack.
set register_mean [register_clock_mean]
hang_macro_clocks $srams clk BUFx12f_ASAP7_75t_L [expr {$register_mean - 60.0}] \
  [list [[$block findBTerm clk] getNet]]

# Legalize the tree's cells and report it
estimate_parasitics -placement
detailed_placement
global_connect
check_placement -verbose
report_clock_tree cts
save_stage cts
