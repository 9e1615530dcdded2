# Placement reports

proc report_placement {stage {hold 0}} {
  global out
  report_modes $stage $hold
  report_design_area
  report_cell_usage -file $out/reports/${stage}_cells.json
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${stage}_limits.rpt

  # Scan enable tree: repeaters and the largest load on any of its nets
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set buffers 0
  set largest 0
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          incr buffers
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  puts "$stage: scan_en tree has $buffers repeaters, at most $largest loads a net"

  # Vt mix, without taps and fill
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER)} $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  puts [format "$stage: cells %d, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $total \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Route globally after the stage is saved, for an overflow estimate and a congestion map
proc report_routability {stage} {
  global out
  set report $out/reports/${stage}_congestion.rpt
  file delete $report
  global_route -allow_congestion -congestion_report_file $report
  set markers 0
  if {[file exists $report]} {
    set file [open $report]
    set markers [regexp -all {violation type} [read $file]]
    close $file
  }
  puts "$stage: global route leaves $markers congested places (see $report)"
}

# Static drop of each supply at the SS supply, with the libraries' default activity. The
# partition is fed over all of its M6 pins, as its parent feeds it. The top is fed at the
# bump points of the sign-off configuration, and each partition draws an equal share of the
# 0.6 A that the bumps are sized for, less what the top's own cells draw.
proc report_ir_estimate {stage} {
  global out level
  set supply 0.63
  set budget_amps 0.6
  set scene [sta::find_scene func_SS]
  set power [lindex [sta::design_power $scene] 3]
  puts [format "$stage: power estimate %.1f mW at default activity" [expr {$power * 1000}]]
  set options {}
  if {$level eq "vrc_top"} {
    set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
    set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15
    set bumps [expr {[info exists ::env(BUMPS)] ? $::env(BUMPS) : "signoff/vrc_top.bumps.toml"}]
    if {![file exists $bumps]} {
      puts "$stage: no IR estimate, $bumps is missing"
      return
    }
    set file [open $bumps]
    set net ""
    foreach line [split [read $file] \n] {
      if {[regexp {^sources\.(\w+)} $line -> net]} {
        set sources($net) [open $out/reports/${stage}_$net.vsrc w]
      } elseif {[regexp {\["\w+", ([-0-9.]+), ([-0-9.]+)\]} $line -> x y]} {
        puts $sources($net) [format "%s, %s, 1.6, %s" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
      }
    }
    close $file
    foreach net [array names sources] {
      close $sources($net)
    }
    set partitions [lmap inst [[ord::get_db_block] getInsts] {
      expr {[[$inst getMaster] getName] eq "vrc_part" ? [$inst getName] : [continue]}
    }]
    set share [expr {max(0.0, ($budget_amps * $supply - $power) / [llength $partitions])}]
    foreach name $partitions {
      set_pdnsim_inst_power -inst $name -power $share
    }
    puts [format "$stage: each partition draws %.1f mW" [expr {$share * 1000}]]
  } else {
    set options {-source_type STRAPS}
  }
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  foreach net {VDD VSS} {
    set vsrc [expr {$level eq "vrc_top" ? [list -vsrc $out/reports/${stage}_$net.vsrc] : {}}]
    analyze_power_grid -net $net -corner func_SS {*}$options {*}$vsrc \
      -voltage_file $out/reports/${stage}_ir_$net.csv
  }
}
