# Partition floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan.tcl
load_netlist
set block [ord::get_db_block]

# Size the core so that first placement reads the target utilization, with the planned
# 210 x 125 um aspect. Placement adds taps, a buffer at each port and repair buffers to the
# netlist's cells, scan twins and SRAMs. Taps come about four to a row here, and repair added
# 3.7% of the cell area at the first placement of the 63.9% outline.
set target_utilization 0.62
if {[info exists ::env(UTILIZATION)]} {
  set target_utilization $::env(UTILIZATION)
}
set aspect [expr {125.0 / 210.0}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_area [scan_area_increase]

# Count the port buffers and estimate taps and repair
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk"} {
    incr ports
  }
}
set port_area [expr {$ports * [master_area BUFx3_ASAP7_75t_R]}]
set repair_area [expr {0.037 * ($cell_area + $scan_area)}]
set taps_per_row 4
set tap_area 0.0
set site_width 0.054
set row_height 0.270
foreach pass {1 2} {
  set core_area [expr {($cell_area + $scan_area + $macro_area + $port_area + $repair_area + $tap_area) / $target_utilization}]
  set rows [expr {int(ceil(sqrt($core_area * $aspect) / $row_height))}]
  set tap_area [expr {$rows * $taps_per_row * [master_area TAPCELL_ASAP7_75t_R]}]
}
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]

# Keep a given core instead, for a build that must fit an earlier footprint
if {[info exists ::env(CORE_ROWS)] && [info exists ::env(CORE_SITES)]} {
  puts [format "floorplan: the netlist asks for %d rows of %d sites, the core is held at %d rows of %d sites" \
    $rows $sites $::env(CORE_ROWS) $::env(CORE_SITES)]
  set rows $::env(CORE_ROWS)
  set sites $::env(CORE_SITES)
}
puts [format "floorplan: cells %.1f um2, scan swap %.1f um2, macros %.1f um2, target %.1f%%" \
  $cell_area $scan_area $macro_area [expr {100 * $target_utilization}]]
puts [format "floorplan: allowed %.1f um2 for %d port buffers, %.1f um2 for repair, %.1f um2 for taps" \
  $port_area $ports $repair_area $tap_area]

# Leave a strip above the core for the pins so that no strap of the grid reaches them
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space {0 1.08 0 0}
source $platform_dir/openRoad/make_tracks.tcl
set_layers
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $scale}]
set core_y [expr {double([$core yMin]) / $scale}]
set core_width [expr {double([$core dx]) / $scale}]
set core_height [expr {double([$core dy]) / $scale}]

# Find the SRAMs
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(?:^|[./])u_(bank|map)([0-9]+)[./]u_macro$} [$inst getName] -> kind index]} {
    dict set srams $kind$index $inst
  }
}
if {[dict size $srams] != 12} {
  error "expected 12 SRAMs, found [dict size $srams]: [dict keys $srams]"
}

# One row of facing pairs along the south edge. The first of each pair is mirrored so that
# both pin edges face the shared channel; backs of neighbouring pairs abut. The map pairs
# sit in the middle, where every lane reaches them in about the same length.
set pairs {{bank0 bank1} {bank2 bank3} {map0 map1} {map2 map3} {bank4 bank5} {bank6 bank7}}
set macro_width 0.0
dict for {name inst} $srams {
  set macro_width [expr {$macro_width + double([[$inst getMaster] getWidth]) / $scale}]
}
set channel [expr {floor(($core_width - $macro_width) / [llength $pairs] / $site_width) * $site_width}]
if {$channel < 4.0} {
  error "pin channels of $channel um are too narrow; the core is [format %.1f $core_width] um wide"
}
set x $core_x
foreach pair $pairs {
  lassign $pair first second
  set inst [dict get $srams $first]
  place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation MY
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $scale + $channel}]
  set inst [dict get $srams $second]
  place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation R0
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $scale}]
}
# Keep cells out of the pin channels and a band above the row. The halos are the same on
# both sides, since mirrored macros take them in their own frame.
set half_channel [expr {int(round($channel / 2 * $scale))}]
set band [expr {int(round(2.16 * $scale))}]
set report [open $out/reports/floorplan_macros.txt w]
dict for {name inst} $srams {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $half_channel 0 $half_channel $band
  set box [$inst getBBox]
  puts $report [format "%-7s %-16s %-3s %8.3f %8.3f %8.3f %8.3f" $name [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $scale}] [expr {double([$box yMin]) / $scale}] \
    [expr {double([$box xMax]) / $scale}] [expr {double([$box yMax]) / $scale}]]
}
close $report

# Cut the rows out of the halos, then place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [expr {$channel / 2 + 0.5}] -halo_width_y 2.16

set placed_taps 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
    set placed_taps [expr {$placed_taps + [master_area TAPCELL_ASAP7_75t_R]}]
  }
}
puts [format "floorplan: taps %.1f um2 against %.1f um2 allowed" $placed_taps $tap_area]

set die [$block getDieArea]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, pin channels %.3f um" \
  [expr {double([$die dx]) / $scale}] [expr {double([$die dy]) / $scale}] $core_width $core_height $channel]
report_design_area
save_stage floorplan
