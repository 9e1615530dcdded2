# Top ECO 1: the tie rule option on the release 1.0 database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/place.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/route.tcl
source $flow_dir/common/scan.tcl
set clock_tree_built 1
set prefix eco1

# Open the release database and the cones of the resynthesised top
read_physical
read_timing_libraries
read_db $::env(START_DB)
read_modes
apply_settings
set_layers
run_hooks
set_propagated_clock [all_clocks]
source $::env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]
set start_cells [llength [$block getInsts]]
set report [open $out/reports/eco_changes.txt w]

proc rtl_name {name} {
  regsub -all {\\} $name {} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

proc is_fill {inst} {
  return [regexp {^FILLER} [[$inst getMaster] getName]]
}

proc log_change {text} {
  global report
  puts $report $text
  puts "eco: $text"
}

# Registers of the database by their RTL names
set registers [dict create]
set escaped 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
    dict set registers [rtl_name [$inst getName]] $inst
    if {[string first "\\\[" [$inst getName]] >= 0} {
      set escaped 1
    }
  }
}

# Start the incremental route before any edit, so that it sees what changes
global_route -start_incremental

# Make the new registers as scan flops, with their outputs on new nets
set net_map [dict create]
set new_cells {}
set new_registers {}
set changed_registers {}
set net_count 0
proc new_net {} {
  global block prefix net_count
  set net [odb::dbNet_create $block ${prefix}_net_$net_count]
  incr net_count
  return $net
}

foreach entry $eco_cone_registers {
  lassign $entry synth_name name master clock data outputs
  if {[dict exists $registers $name]} {
    lappend changed_registers [list [dict get $registers $name] $data]
    continue
  }
  set db_name $synth_name
  if {$escaped} {
    set db_name [string map {[ \\[ ] \\]} $synth_name]
  }
  set scan_master [$db findMaster [dict get $scan_masters $master]]
  set inst [odb::dbInst_create $block $scan_master $db_name]
  dict for {pin net} $outputs {
    set db_net [new_net]
    [$inst findITerm $pin] connect $db_net
    dict set net_map $net $db_net
  }
  dict set registers $name $inst
  lappend new_registers [list $inst $name $clock $data]
  lappend new_cells $inst
  log_change "new register $db_name ([$scan_master getName])"
}

# Where the cones meet the design
foreach entry $eco_cone_boundary {
  lassign $entry net kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco: no port net $name"
    }
    dict set net_map $net [$bterm getNet]
  } elseif {$kind eq "register"} {
    if {![dict exists $registers $name]} {
      error "eco: the database holds no register $name"
    }
    set db_net [[[dict get $registers $name] findITerm $pin] getNet]
    if {$db_net eq "NULL"} {
      error "eco: $name/$pin has no net"
    }
    dict set net_map $net $db_net
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      error "eco: no net on macro pin $name/$pin"
    }
    dict set net_map $net [[$inst findITerm $pin] getNet]
  }
}

# Copy the cone cells, with new nets inside the cones
foreach entry $eco_cone_cells {
  lassign $entry synth_name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_[string trim $synth_name _]]
  if {$inst eq "NULL"} {
    error "eco: cannot make a $master for $synth_name"
  }
  dict for {pin net} $pins {
    if {![dict exists $net_map $net]} {
      dict set net_map $net [new_net]
    }
    [$inst findITerm $pin] connect [dict get $net_map $net]
  }
  lappend new_cells $inst
}
log_change "cone cells copied [llength $eco_cone_cells]"

# Move the changed registers' data pins onto the new cones, and the new registers' too
set old_nets {}
foreach entry $changed_registers {
  lassign $entry inst data
  dict for {pin net} $data {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend old_nets $old
    }
    $iterm connect [dict get $net_map $net]
  }
  log_change "register [$inst getName] takes its new cone"
}
foreach entry $new_registers {
  lassign $entry inst name clock data
  dict for {pin net} $data {
    [$inst findITerm $pin] connect [dict get $net_map $net]
  }
}

# Sweep the gates that now drive nothing, and release the wires of the nets they read
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set swept 0
set released_nets [dict create]
set candidates {}
foreach net $old_nets {
  if {[has_loads $net]} {
    dict set released_nets [$net getName] 1
    continue
  }
  lassign [net_driver $net] kind driver
  if {$kind eq "pin"} {
    lappend candidates [$driver getInst]
  }
}
while {[llength $candidates]} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[catch {$inst getName}] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    } else {
      lappend inputs $net
    }
  }
  log_change "swept [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  incr swept
  foreach net $inputs {
    if {[has_loads $net]} {
      dict set released_nets [$net getName] 1
    } else {
      lassign [net_driver $net] kind driver
      if {$kind eq "pin"} {
        lappend candidates [$driver getInst]
      } else {
        dict set released_nets [$net getName] 1
      }
    }
  }
}
log_change "dead cells swept $swept"

# Place each new cell among what it connects to: its fixed neighbours hold it, and the new
# cells settle between them
proc cell_anchor {inst} {
  lassign [inst_center $inst] x y
  return [list $x $y]
}

set movable [dict create]
foreach inst $new_cells {
  dict set movable [$inst getName] $inst
}
set links [dict create]
foreach inst $new_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm getMTerm] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set members {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      # A high-fanout net pulls only by its driver
      if {[llength [$net getITerms]] > 12 && ![$other isOutputSignal]} {
        continue
      }
      lappend members $other_inst
    }
    set points [concat $points $members]
  }
  dict set links [$inst getName] $points
}

set place [dict create]
foreach inst $new_cells {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach other [dict get $links [$inst getName]] {
    if {![dict exists $movable [$other getName]]} {
      lassign [cell_anchor $other] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
  }
  if {$count == 0} {
    set core [$block getCoreArea]
    dict set place [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
  } else {
    dict set place [$inst getName] [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
}
for {set pass 0} {$pass < 60} {incr pass} {
  set next [dict create]
  foreach inst $new_cells {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach other [dict get $links [$inst getName]] {
      if {[dict exists $movable [$other getName]]} {
        lassign [dict get $place [$other getName]] x y
      } else {
        lassign [cell_anchor $other] x y
      }
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
    if {$count == 0} {
      dict set next [$inst getName] [dict get $place [$inst getName]]
    } else {
      dict set next [$inst getName] [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }
  set place $next
}

# Move a place that falls on a macro or its halo to the nearest point beside it
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin 540
    if {$halo ne "NULL"} {
      lappend macro_boxes [list [expr {[$box xMin] - [$halo xMin] - $margin}] [expr {[$box yMin] - [$halo yMin] - $margin}] \
        [expr {[$box xMax] + [$halo xMax] + $margin}] [expr {[$box yMax] + [$halo yMax] + $margin}]]
    } else {
      lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}
proc on_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

# Abutted macros share edges, so a move counts only where it lands clear of all of them
set pushed 0
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  set box [on_macro $x $y]
  if {$box ne ""} {
    lassign $box x0 y0 x1 y1
    set moves {}
    foreach {nx ny} [list $x0 $y $x1 $y $x $y0 $x $y1] {
      lappend moves [list [expr {abs($nx - $x) + abs($ny - $y)}] $nx $ny]
    }
    set clear [lmap move [lsort -real -index 0 $moves] {
      if {[on_macro [lindex $move 1] [lindex $move 2]] ne ""} continue
      set move
    }]
    if {[llength $clear] == 0} {
      error "eco: no clear place beside the macro under [$inst getName]"
    }
    lassign [lindex $clear 0] distance x y
    incr pushed
  }
  dict set place [$inst getName] [list $x $y]
}
log_change "places moved off macros $pushed"

# Clock, scan enable and chain place of each new register: beside the nearest register of the
# same synthesised clock, after it in its chain
set clock_members [dict create]
foreach {name clock} $eco_register_clocks {
  dict lappend clock_members $clock $name
}
foreach entry $new_registers {
  lassign $entry inst name clock data
  lassign [dict get $place [$inst getName]] x y
  set best {}
  set best_distance -1
  foreach other_name [dict get $clock_members $clock] {
    if {![dict exists $registers $other_name]} {
      continue
    }
    set other [dict get $registers $other_name]
    if {[lsearch -exact $new_cells $other] >= 0 || ![regexp {^SDFH} [[$other getMaster] getName]]} {
      continue
    }
    lassign [inst_center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no scan register of clock $clock for [$inst getName]"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  dict set released_nets [[[$best findITerm CLK] getNet] getName] 1

  # Follow the neighbour's scan output through buffers to the next scan input
  set successor {}
  set queue [list [[$best findITerm QN] getNet]]
  while {[llength $queue] && $successor eq ""} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set other_master [[$other getMaster] getName]
      if {($pin eq "SI" && [regexp {^SDFH} $other_master]) || ($pin eq "D" && [regexp {^DLL} $other_master] && [regexp {lockup} [$other getName]])} {
        set successor $iterm
        break
      }
      if {[regexp {scan_out} [$other getName]] && [$iterm isInputSignal]} {
        set successor $iterm
        break
      }
      if {[regexp {^(BUF|HB)} $other_master] && [$iterm isInputSignal]} {
        lappend queue [[$other findITerm Y] getNet]
      }
    }
  }
  if {$successor eq ""} {
    error "eco: no chain successor after [$best getName]"
  }
  set chain_net [$successor getNet]
  $successor disconnect
  [$inst findITerm SI] connect $chain_net
  $successor connect [[$inst findITerm QN] getNet]
  dict set released_nets [$chain_net getName] 1
  dict set place [$inst getName] [list $x $y]
  log_change [format "register %s at (%.2f, %.2f) um, clock net %s, after %s in its chain, before %s" [$inst getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [[[$best findITerm CLK] getNet] getName] [$best getName] [[$successor getInst] getName]]
}

# Remove fill where the new cells go, and legalize them with every other cell locked
set site_width 54
set fill_margin 10
set row_height 270
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    dict lappend fill_rows [[$inst getBBox] yMin] $inst
  }
}
set removed_fill 0
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set x0 [expr {int($x - $width / 2 - $fill_margin * $site_width)}]
  set x1 [expr {int($x + $width / 2 + $fill_margin * $site_width)}]
  set y0 [expr {int($y - 1.5 * $row_height)}]
  set y1 [expr {int($y + 1.5 * $row_height)}]
  dict for {row fills} $fill_rows {
    if {$row + $row_height <= $y0 || $row >= $y1} {
      continue
    }
    set kept {}
    foreach fill $fills {
      set box [$fill getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1} {
        odb::dbInst_destroy $fill
        incr removed_fill
      } else {
        lappend kept $fill
      }
    }
    dict set fill_rows $row $kept
  }
}
log_change "fill cells removed $removed_fill"

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $movable [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $row_height / 2)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set displacement 0.0
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  lassign [inst_center $inst] nx ny
  set moved [expr {(abs($nx - $x) + abs($ny - $y)) / 1000.0}]
  set displacement [expr {max($displacement, $moved)}]
  if {$moved > 5.0} {
    log_change [format "legalized %s %.2f um from its place (%.2f, %.2f)" [$inst getName] $moved [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
log_change [format "new cells placed %d, largest displacement %.2f um" [llength $new_cells] $displacement]
global_connect

# Route the nets that changed
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set released_nets [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $released_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
log_change "wires released $rerouted of [dict size $released_nets] nets"
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
set drc_report $out/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

# Time the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco_routed.spef
read_spef $out/eco_routed.spef
report_modes eco_routed 1

# Stop on a failing path: the ECO has no repair of its own, and the release had none to mend
foreach mode $modes {
  foreach {delay corner} {max SS min FF} {
    set worst [find_timing_paths -path_delay $delay -scenes ${mode}_$corner -group_path_count 1 -sort_by_slack]
    if {[llength $worst] && [get_property [lindex $worst 0] slack] < 0} {
      error "eco: $mode fails at $corner after the ECO route; see $out/reports/eco_routed_*.rpt"
    }
  }
}

# Fill the rows again, under names of the ECO's own
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix ${prefix}_FILLER_ $fillers
global_connect
check_placement -verbose
report_router_violations eco $drc_report
log_change "cells [llength [$block getInsts]] against [expr {$start_cells}] at the start"
close $report
save_stage eco
