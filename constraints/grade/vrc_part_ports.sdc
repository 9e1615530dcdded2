# Partition boundary, 1.10 GHz grade

# Drive and load every port
# Timing views are written with VIEW_SDC=1, because a view would count the driver into every arc.
if {![info exists ::env(VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs further, because their Liberty has a typical corner only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every pin is registered on both sides of the boundary. Of the 909 ps cycle, 30 ps go to
# uncertainty and 300 ps to the top, as in release 1.0. A further 30 ps are kept for what the
# two levels' own runs cannot see: flat timing of release 1.0 read the hit_data crossing 29 ps
# worse than the top's sign-off with these views. That leaves the partition 549 ps for its
# port register and its wire to the north edge.
set port_delay 330

# Clock-side controls
set_input_delay {*}$core -max $port_delay [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en test_mode}]

# Rays
# ray_data[127] is reserved and never read, and a port with a delay and no load is an
# unconstrained endpoint, so it takes no delay.
set_input_delay {*}$core -max $port_delay [get_ports {ray_valid ray_data[126:0]}]
set_input_delay {*}$core -min 0 [get_ports {ray_valid ray_data[126:0]}]
set_output_delay {*}$core -max $port_delay [get_ports ray_credit]
set_output_delay {*}$core -min 0 [get_ports ray_credit]

# Fill
set_input_delay {*}$core -max $port_delay [get_ports {fill_valid fill_last fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_last fill_data[*]}]
set_output_delay {*}$core -max $port_delay [get_ports fill_credit]
set_output_delay {*}$core -min 0 [get_ports fill_credit]

# Hits
set_input_delay {*}$core -max $port_delay [get_ports hit_credit]
set_input_delay {*}$core -min 0 [get_ports hit_credit]
set_output_delay {*}$core -max $port_delay [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {hit_valid hit_data[*]}]

# Configuration and status
set_input_delay {*}$core -max $port_delay [get_ports {cfg_density_lo[*] cfg_density_hi[*] cfg_step_limit[*] cfg_t_far[*]}]
set_input_delay {*}$core -min 0 [get_ports {cfg_density_lo[*] cfg_density_hi[*] cfg_step_limit[*] cfg_t_far[*]}]
set_output_delay {*}$core -max $port_delay [get_ports {part_busy part_error[*]}]
set_output_delay {*}$core -min 0 [get_ports {part_busy part_error[*]}]

# Memory test
set_input_delay {*}$core -max $port_delay [get_ports bist_run]
set_input_delay {*}$core -min 0 [get_ports bist_run]
set_output_delay {*}$core -max $port_delay [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$core -min 0 [get_ports {bist_done bist_fail[*]}]

# Scan chains
set_input_delay {*}$core -max $port_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
