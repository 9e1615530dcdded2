# Top abstract and timing model of one corner

source [file join [file dirname [file normalize [info script]]] handoff_design.tcl]

# Time the block in its functional mode without the ports' driving cells, which the model
# would count into every arc
set sdc [input_file $::env(SDC)]
set handle [open $sdc]
set kept [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*set_driving_cell\s}]
close $handle
set model_sdc $out/[file rootname [file tail $sdc]]_model.sdc
set handle [open $model_sdc w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $model_sdc
read_spef $spef
file delete $model_sdc

# Write the model of this corner, and the abstract once
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
puts "$level $corner: wrote $out/${level}_$corner.lib"
if {[info exists ::env(WRITE_LEF)] && $::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  puts "$level: wrote $out/$level.lef"
}
