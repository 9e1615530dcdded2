# Hand-off netlist of one level and corner

set level $::env(LEVEL)
set corner $::env(CORNER)
set out [file normalize $::env(OUT)]
set started [clock seconds]
file mkdir $out

# An input file that must exist
proc input_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return [file normalize $path]
}

# Run a command between two marks in the log, so that its warnings can be told apart
proc marked {label args} {
  puts "handoff: begin $label"
  uplevel #0 $args
  puts "handoff: end $label"
}

# Read the corner's cell libraries, the SRAMs' single view and, at the top, the partition's
# model of this corner, ahead of the layout as sign-off reads them
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach name [list \
      AO_${vt}_${corner}_nldm_211120.lib.gz \
      INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner}_nldm_220123.lib \
      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    lappend libraries [input_file $lib_dir/asap7sc7p5t_$name]
  }
}
lappend libraries [input_file $lib_dir/fakeram_256x64.lib] [input_file $lib_dir/fakeram7_256x32.lib]
if {[info exists ::env(PART_LIB)] && $::env(PART_LIB) ne ""} {
  lappend libraries [input_file $::env(PART_LIB)]
}
foreach file $libraries {
  read_liberty $file
}

# Read the cells' abstracts where the kit keeps them, and at the top the partition's, in a
# session that lays out
set physical [expr {[info commands read_lef] ne ""}]
if {$physical} {
  read_lef [input_file $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [input_file $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  read_lef [input_file $platform_dir/lef/fakeram_256x64.lef]
  read_lef [input_file $platform_dir/lef/fakeram7_256x32.lef]
  if {[info exists ::env(PART_LEF)] && $::env(PART_LEF) ne ""} {
    read_lef [input_file $::env(PART_LEF)]
  }
}

# Link the netlist or read the final database, and annotate the wires
set spef [input_file $::env(SPEF)]
if {[info exists ::env(NETLIST)]} {
  set netlist [input_file $::env(NETLIST)]
  read_verilog $netlist
  link_design $level
} elseif {[info exists ::env(DATABASE)]} {
  set netlist [input_file $::env(DATABASE)]
  read_db $netlist
}
if {[info exists netlist]} {
  marked wires read_spef $spef
  puts "$level $corner: read $netlist, wires from $spef"
}
