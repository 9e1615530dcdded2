# Partition timing repair behind the clock tree

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/place.tcl

# Read the constraints again with the tree built, so that port delays count from the mean
# clock arrival of the registers
set clock_tree_built 1
load_stage cts
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners. The SRAMs' inputs need about 50 ps of hold, which
# takes a few buffers each; keep 10 ps in hand for routing.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Report setup at SS and hold at FF in every mode
estimate_parasitics -placement
report_placement repair
foreach mode $modes {
  report_checks -path_delay min -scenes ${mode}_FF -group_path_count 10 -sort_by_slack \
    > $out/reports/repair_${mode}_hold.rpt
}
report_check_types -min_delay -violators > $out/reports/repair_hold_violators.rpt
save_stage repair
