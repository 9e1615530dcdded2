# Netlist of a routed level

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common/setup.tcl
read_physical
read_db $out/final.odb

# Write the cells alone, without supply pins, for timing and simulation
write_verilog $out/final.v
puts "wrote $out/final.v"
