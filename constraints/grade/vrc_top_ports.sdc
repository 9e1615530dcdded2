# Block top boundary, 1.10 GHz grade

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the tile-buffer SRAMs further, because their Liberty has a typical corner only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set tap [at_mean_arrival tck]

# Reserved input bits
# The design never reads bits [31:24] of each depth word, ray_data[127], pwdata[31:24],
# pstrb[3] or pprot. A port with a delay and no load is an unconstrained endpoint, so these
# bits take no delay.

# Rays, west edge
set_input_delay {*}$core -max 380 [get_ports {ray_valid ray_last ray_data[126:0]}]
set_input_delay {*}$core -min 0 [get_ports {ray_valid ray_last ray_data[126:0]}]
set_output_delay {*}$core -max 380 [get_ports ray_ready]
set_output_delay {*}$core -min 0 [get_ports ray_ready]

# Depth, west edge
set depth_ports {depth_valid depth_last}
foreach word {0 1 2 3 4 5 6 7} {
  for {set bit 0} {$bit < 24} {incr bit} {
    lappend depth_ports "depth_data\[[expr {32 * $word + $bit}]\]"
  }
}
set_input_delay {*}$core -max 475 [get_ports $depth_ports]
set_input_delay {*}$core -min 0 [get_ports $depth_ports]
set_output_delay {*}$core -max 475 [get_ports depth_ready]
set_output_delay {*}$core -min 0 [get_ports depth_ready]

# Fill, north edge
set_input_delay {*}$core -max 430 [get_ports {fill_valid fill_last fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_last fill_data[*]}]
set_output_delay {*}$core -max 430 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# Results, east edge
set_input_delay {*}$core -max 475 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 475 [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_last res_data[*]}]

# APB, south edge
set_input_delay {*}$apb -max 4000 [get_ports {psel penable pwrite paddr[*] pwdata[23:0] pstrb[2:0]}]
set_input_delay {*}$apb -min 0 [get_ports {psel penable pwrite paddr[*] pwdata[23:0] pstrb[2:0]}]
set_output_delay {*}$apb -max 4000 [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$apb -min 0 [get_ports {prdata[*] pready pslverr irq}]

# TAP, south edge
set_input_delay {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# Scan, south edge
set_input_delay {*}$core -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Raw resets
# Each reset asserts asynchronously and is released through its own synchronizer, so no
# clock times it. Bound each to one period of its own clock (half of tck, ahead of the edge
# that drives tdo), so that an assertion reaches every gated ready and every reset flop
# within that cycle.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]

# TAP and core
# test_mode, bist_run and the memory test status cross between tck and clk through
# two-flop synchronizers, and the status words are read only after the synchronized done.
# Bound every such path to one core period, which is less than the synchronizer's latency.
set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
