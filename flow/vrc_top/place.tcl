# Top placement repair and legalization

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/place.tcl
load_stage place_global

# Buffer every port, so that no port meets logic directly, then repair slew, load and fanout
buffer_ports
estimate_parasitics -placement
repair_design

# Legalize, and supply the new buffers
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Report
estimate_parasitics -placement
report_placement place
report_ir_estimate place
save_stage place
report_routability place
