# Libraries, modes and stage files

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out/reports
set_thread_count $::env(THREADS)

# Partition views for the top
if {[info exists ::env(PART_OUT)]} {
  set part_out $::env(PART_OUT)
} else {
  set part_out [file join [file dirname $out] vrc_part]
}

# Corners: SS for setup, FF for hold; TT serves the partition's views alone
set corner_names {SS FF}
foreach corner {SS TT FF} {
  set libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach name [list \
        AO_${vt}_${corner}_nldm_211120.lib.gz \
        INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        OA_${vt}_${corner}_nldm_211120.lib.gz \
        SEQ_${vt}_${corner}_nldm_220123.lib \
        SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      lappend libs($corner) $lib_dir/asap7sc7p5t_$name
    }
  }
  # The SRAMs have one view, which stands in every corner.
  lappend libs($corner) $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib
  if {$level eq "vrc_top"} {
    lappend libs($corner) $part_out/views/vrc_part_$corner.lib
  }
}

proc read_physical {} {
  global platform_dir level part_out
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_lef $platform_dir/lef/fakeram7_256x32.lef
  if {$level eq "vrc_top"} {
    read_lef $part_out/views/vrc_part.lef
  }
}

# Cells of the same name in several corners keep the first file's pins and functions; each
# scene then takes the delays of its own corner's files.
proc read_timing_libraries {} {
  global libs corner_names
  foreach corner $corner_names {
    foreach file $libs($corner) {
      read_liberty $file
    }
  }
}

# Read one SDC a mode. A file named LEVEL_MODE.sdc (or LEVEL.MODE.sdc) holds mode MODE; a
# lone file of another name is the functional mode.
proc read_modes {} {
  global libs corner_names modes level
  set modes {}
  foreach file $::env(SDC_FILES) {
    set name [file rootname [file tail $file]]
    if {![regsub "^${level}\[._\]" $name "" mode]} {
      set mode func
    }
    read_sdc -mode $mode $file
    lappend modes $mode
  }
  foreach mode $modes {
    foreach corner $corner_names {
      define_scene ${mode}_$corner -mode $mode -liberty $libs($corner)
    }
  }
  set_mode [lindex $modes 0]
}

proc apply_settings {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # Time clock wires as routed on M5: the platform's estimate takes 51 ohm/um, M5 has 19
  set_wire_rc -clock -layer M5

  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
}

# Routing layers need the tracks, so the floorplan sets them after making those
set top_layer [expr {$level eq "vrc_top" ? "M7" : "M6"}]
proc set_layers {} {
  global top_layer
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

# Settings of the router's own, kept apart from the flow (a file named by FLOW_HOOKS)
proc run_hooks {} {
  if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    uplevel #0 [list source $::env(FLOW_HOOKS)]
  }
}

# Open the previous stage
proc load_stage {previous} {
  global out
  read_physical
  read_timing_libraries
  read_db $out/$previous.odb
  read_modes
  apply_settings
  set_layers
  run_hooks
}

# Open the synthesized netlist
proc load_netlist {} {
  read_physical
  read_timing_libraries
  read_verilog $::env(NETLIST)
  link_design $::env(LEVEL)
  read_modes
  apply_settings
  run_hooks
}

proc save_stage {stage} {
  global out
  write_db $out/$stage.odb
  write_def $out/$stage.def
  puts "saved $out/$stage.odb and $out/$stage.def"
}

# Report setup at SS in every mode, and with the tree built hold at FF too
proc report_modes {stage {hold 0}} {
  global out modes
  set summary [open $out/reports/${stage}_timing.txt w]
  set checks [list max SS setup]
  if {$hold} {
    lappend checks min FF hold
  }
  foreach {delay corner check} $checks {
    foreach mode $modes {
      set scene ${mode}_$corner
      report_checks -path_delay $delay -scenes $scene -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
        > $out/reports/${stage}_${mode}_$check.rpt
      set worst [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
      set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
      set failing [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]
      set tns 0.0
      foreach end $failing {
        set tns [expr {$tns + [get_property $end slack]}]
      }
      set line [format "%-8s %-5s %s wns %9.1f ps  tns %12.1f ps  failing endpoints %d" \
        $mode $check $corner $wns $tns [llength $failing]]
      puts $summary $line
      puts "timing $stage $line"
    }
  }
  close $summary
}

# Target density: the cells' share of the rows, plus room for buffers and the tree, and at
# least 0.6 so that the top's sparse logic stays near what it joins
proc placement_density {} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / 1.0e6}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / 1.0e6}]
    }
  }
  set density [expr {min(0.9, max(0.6, $cell_area / $row_area + 0.10))}]
  puts [format "placement: cells %.0f um2 in rows of %.0f um2, density %.3f" $cell_area $row_area $density]
  return $density
}

# Leaf nets of the free-running clock tree (registers behind buffers alone, no clock gate),
# with their driver's place in dbu
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    lassign [net_driver $net] kind driver
    if {$registers == 0 || $kind ne "pin"} {
      continue
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    set free 0
    for {set depth 0} {$depth < 32} {incr depth} {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        break
      }
      lassign [net_driver [[$inst findITerm A] getNet]] kind driver
      if {$kind eq "port"} {
        set free 1
        break
      }
      if {$kind ne "pin"} {
        break
      }
      set inst [$driver getInst]
    }
    if {$free} {
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}
