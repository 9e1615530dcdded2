# Top final database after ECO 1

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/place.tcl
source $flow_dir/common/clock.tcl
set clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]

# Write the database and DEF first: extraction drops the router's patches
save_stage final

# Time the extracted wires, which the timer reads from the SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$stage.spef
read_spef $out/$stage.spef
report_clock_tree $stage
report_placement $stage 1
