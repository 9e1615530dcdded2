# Flat block of one mode and corner

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set session ${mode}_$corner
set started [clock seconds]
file mkdir $out

# An input that the environment may name instead of the routed levels under build/
proc input_file {default {variable ""}} {
  set path $default
  if {$variable ne "" && [info exists ::env($variable)]} {
    set path $::env($variable)
  }
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# Read the corner's cell libraries where the kit keeps them. The SRAMs have one view, which
# stands in every corner.
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list \
      AO_${vt}_${corner}_nldm_211120.lib.gz \
      INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner}_nldm_220123.lib \
      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty [input_file $lib_dir/asap7sc7p5t_$name]
  }
}
read_liberty [input_file $lib_dir/fakeram_256x64.lib]
read_liberty [input_file $lib_dir/fakeram7_256x32.lib]

# Link the top over the partition's netlist, read once as a module
set part_netlist [input_file build/vrc_part/final.v PART_NETLIST]
set top_netlist [input_file build/vrc_top/final.v TOP_NETLIST]
read_verilog $part_netlist
read_verilog $top_netlist
link_design vrc_top
puts "$session: linked $top_netlist over $part_netlist"

set summary_path $out/$session.txt
file delete $summary_path
set summary [open $summary_path.partial w]
puts $summary "session $session"
puts $summary "mode $mode"
puts $summary "corner $corner"

# Cells that no Liberty gives become empty boxes; the fill and tap cells are expected there
set boxes [dict create]
foreach cell [get_cells -hierarchical * -filter "is_hierarchical==0"] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    dict incr boxes [get_property $cell ref_name]
  }
}
dict for {name count} $boxes {
  puts $summary "empty_box $name $count"
}

# Read a SPEF, echo what the reader says and keep its warnings: a wire that names nothing in
# the netlist means that the SPEF belongs to another netlist
set spef_warnings {}
proc read_wires {args} {
  global spef_warnings
  set failed [catch {with_output_to_variable text {read_spef {*}$args}} message]
  puts -nonewline $text
  foreach line [split $text "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend spef_warnings $line
    }
  }
  if {$failed} {
    error $message
  }
}

# Annotate the routed wires, each partition's at its own instance
set top_spef [input_file build/vrc_top/final.spef TOP_SPEF]
set part_spef [input_file build/vrc_part/final.spef PART_SPEF]
read_wires $top_spef
set partitions [get_cells * -filter "ref_name==vrc_part"]
foreach partition $partitions {
  read_wires -path [get_full_name $partition] $part_spef
  puts $summary "partition [get_full_name $partition]"
}
puts "$session: read $top_spef and $part_spef at [llength $partitions] partitions"

# Read the mode's constraints from the project's root, as sign-off does, with the tree built
# so that the port delays count from the mean clock arrival
set clock_tree_built 1
set sdc [input_file constraints/vrc_top_$mode.sdc SDC]
read_sdc $sdc
set_propagated_clock [all_clocks]
puts $summary "constraints $sdc"

# Read the top's wires once more, because the constraints' set_load came after them and the
# timer keeps the old port loads until the wires are read again
read_wires $top_spef
puts $summary "spef_warnings [llength $spef_warnings] [lindex $spef_warnings 0]"
puts "$session: constraints $sdc read, clocks propagated"

# Drivers that the wires leave unannotated, those that drive nothing aside
set unannotated {}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] == 0} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] == 0} {
    continue
  }
  set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$ends > 1} {
    lappend unannotated $name
  }
}
puts $summary "unannotated [llength $unannotated] [lrange $unannotated 0 4]"

# Close the summary under its final name, so that a session that stops early leaves none
proc finish_summary {} {
  global summary summary_path session started
  puts $summary "elapsed_s [expr {[clock seconds] - $started}]"
  puts $summary "complete"
  close $summary
  file rename -force $summary_path.partial $summary_path
  puts "$session: wrote $summary_path"
}
