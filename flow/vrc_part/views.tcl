# Partition abstract and timing view of one corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
set corner $::env(CORNER)
set source_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]

# Load one corner alone: with several, every view takes the slow clock-to-output
read_physical
foreach file $libs($corner) {
  read_liberty $file
}
read_db $out/$source_stage.odb
source $platform_dir/setRC.tcl

# Time the block without the ports' driving cells, which the model would count into every arc
set ::env(VIEW_SDC) 1
read_sdc [lindex $::env(SDC_FILES) 0]

# Propagate the clock once the tree stands, and extract the wires once they are routed
set tree 0
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set tree 1
      }
    }
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  # Hand the extraction to the timer through a SPEF, which the timer reads alone
  set spef $out/views/vrc_part_$corner.spef
  file mkdir $out/views
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# Write the views
file mkdir $out/views
write_timing_model -library_name vrc_part_$corner $out/views/vrc_part_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/vrc_part.lef
}
