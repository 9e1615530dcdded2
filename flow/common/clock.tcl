# Clock tree helpers

# Nets of the free-running tree below a net, through buffers alone, each with its driving
# pin (or port) and the driver's place in um
proc clock_nets_below {start} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set queue [list $start]
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [net_driver $net] kind driver
    if {$kind eq "pin"} {
      set box [$driver getBBox]
      set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    } else {
      set bterm [lindex [$net getBTerms] 0]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set name [$bterm getName]
    }
    lappend nets [list $net $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $nets
}

# Latest arrival of a rising clock at a pin or port, over the loaded scenes (the slow corner)
proc late_arrival {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports $name]
  }
  return [get_property [lindex $pins 0] arrival_max_rise]
}

# Clock pins of the flops and latches on the core clock alone, without clock gates and
# macros. Registers that another clock reaches in some mode (the APB registers behind
# their clock mux) are left out, since their arrivals mix the two clocks.
proc register_clock_pins {} {
  set others {}
  foreach clock [all_clocks] {
    if {[get_name $clock] ne "clk"} {
      foreach pin [all_registers -clock $clock -clock_pins] {
        dict set others [get_full_name $pin] 1
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[dict exists $others [get_full_name $pin]]} {
      continue
    }
    set cell [get_property [get_property $pin instance] ref_name]
    if {[regexp {^(SDFH|DFF|DHL|DLL)} $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc register_clock_mean {} {
  set total 0.0
  set pins [register_clock_pins]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Connect the clock pin of each macro to a buffer of its own beside the pin, driven from
# the net below the given roots of the free-running tree that brings the pin nearest the
# target arrival (ps at
# the slow corner), with each um of new wire counted as 0.2 ps. The first pass guesses the
# delay of the buffer and its wire; the second takes the mean that the first measured.
proc hang_macro_clocks {insts pin_name buffer_master_name target roots} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $buffer_master_name]
  set candidates {}
  foreach entry [concat {*}[lmap root $roots {clock_nets_below $root}]] {
    lassign $entry net driver x y
    set points [list [list $x $y]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
      }
    }
    lappend candidates [list $net [late_arrival $driver] $points]
  }

  set buffer_delay 35.0
  foreach pass {1 2} {
    set sources [dict create]
    foreach inst $insts {
      set pin [$inst findITerm $pin_name]
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
      set best {}
      foreach candidate $candidates {
        lassign $candidate net arrival points
        set distance 1e9
        foreach point $points {
          set distance [expr {min($distance, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
        }
        set cost [expr {abs($arrival + $buffer_delay - $target) + 0.2 * $distance}]
        if {$best eq "" || $cost < [lindex $best 1]} {
          set best [list $net $cost $arrival]
        }
      }
      lassign $best source cost source_arrival
      dict set sources [$inst getName] $source_arrival
      set name [regsub -all {[./\\\[\]]} [$inst getName] _]
      set buffer [$block findInst clock_buffer_$name]
      if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block $buffer_master clock_buffer_$name]
        set net [odb::dbNet_create $block clock_net_$name]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $pin connect $net
        $buffer setLocation [expr {int($x * $scale)}] [expr {int($y * $scale)}]
        $buffer setPlacementStatus PLACED
      }
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $source
    }

    # Measure the delay from each branch to its macro pin
    estimate_parasitics -placement
    set total 0.0
    foreach inst $insts {
      set arrival [late_arrival "[$inst getName]/$pin_name"]
      set delay [expr {$arrival - [dict get $sources [$inst getName]]}]
      set total [expr {$total + $delay}]
      if {$pass == 2} {
        puts [format "clock: %s/%s at %.1f ps, %.1f ps behind its branch, target %.1f ps" \
          [$inst getName] $pin_name $arrival $delay $target]
      }
    }
    set buffer_delay [expr {$total / [llength $insts]}]
  }
}

# Latency and skew at the slow corner, and the early latency at the fast one
proc report_clock_tree {stage} {
  global out
  set report $out/reports/${stage}_clock.txt
  report_clock_latency > $out/reports/${stage}_latency.rpt
  report_clock_skew > $out/reports/${stage}_skew.rpt
  set late {}
  set early {}
  foreach pin [register_clock_pins] {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        dict lappend macros "[[$inst getMaster] getName], SS late" \
          [late_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set file [open $report w]
  foreach {label values} [list "registers, SS late" $late "registers, FF early" $early {*}$macros] {
    if {[llength $values] == 0} {
      continue
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%-26s %6d pins  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f ps" $label \
      [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    puts $file $line
    puts "clock $stage $line"
  }
  close $file
}

# Hold misses at FF by kind of start and end, over every mode
proc report_hold_ends {stage} {
  global out modes
  set counts [dict create]
  set worst [dict create]
  set ends [dict create]
  foreach mode $modes {
    foreach path [find_timing_paths -path_delay min -scenes ${mode}_FF -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      set start [get_full_name [get_property $path startpoint]]
      set from [expr {[string match */* $start] ? "register" : "port"}]
      if {![string match */* $end]} {
        set to "output port"
      } else {
        set inst [[ord::get_db_block] findInst [file dirname $end]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          set to "macro input"
        } else {
          set to "[file tail $end] pin"
        }
      }
      set kind "$from to $to"
      if {[dict exists $ends $end]} {
        continue
      }
      dict set ends $end 1
      dict incr counts $kind
      set slack [get_property $path slack]
      if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
        dict set worst $kind $slack
      }
    }
  }
  set file [open $out/reports/${stage}_hold_ends.txt w]
  dict for {kind count} $counts {
    set line [format "%-28s %6d ends  worst %7.1f ps" $kind $count [dict get $worst $kind]]
    puts $file $line
    puts "hold $stage $line"
  }
  close $file
}
