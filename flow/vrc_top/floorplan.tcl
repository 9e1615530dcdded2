# Top floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set stage [file rootname [file tail [info script]]]
source $flow_dir/common/setup.tcl
load_netlist
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# Outline: the partitions 2 x 2 around a spine, 10 um between west and east, and a margin
# that keeps the grid's straps off the pins on the die edge
set part_master [[ord::get_db] findMaster vrc_part]
set part_width [expr {double([$part_master getWidth]) / $scale}]
set part_height [expr {double([$part_master getHeight]) / $scale}]
set spine 60.0
set channel 10.0
set margin 1.08
set sites [expr {int(ceil((2 * $part_width + $channel) / $site_width))}]
set rows [expr {int(ceil((2 * $part_height + $spine) / $row_height))}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin
source $platform_dir/openRoad/make_tracks.tcl
set_layers
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $scale}]
set core_y [expr {double([$core yMin]) / $scale}]
set core_width [expr {double([$core dx]) / $scale}]
set core_height [expr {double([$core dy]) / $scale}]
set channel [expr {$core_width - 2 * $part_width}]
set spine [expr {$core_height - 2 * $part_height}]

# Partitions: pins face the spine in every copy. Halos keep the spine's cells 1 um off them
# and the channels free; they are the same on opposite sides, since mirrored macros take
# them in their own frame.
set east_x [expr {$core_x + $part_width + $channel}]
set north_y [expr {$core_y + $part_height + $spine}]
set side [expr {int(round($channel / 2 * $scale))}]
set gap [expr {int(round(1.08 * $scale))}]
set placements [list \
  u_part2 [list $core_x $core_y] R0 \
  u_part3 [list $east_x $core_y] MY \
  u_part0 [list $core_x $north_y] MX \
  u_part1 [list $east_x $north_y] R180]
set report [open $out/reports/floorplan_macros.txt w]
foreach {name location orient} $placements {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no partition $name"
  }
  place_macro -macro_name $name -location $location -orientation $orient
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $side $gap $side $gap
}

# Tile buffer: four facing pairs of depth and record SRAMs in the middle of the spine,
# where the hits of all four partitions meet. The depth SRAM of each pair is mirrored, and
# halos keep cells out of the pin channels. Two pairs stand on each side of a gap at the
# spine's centre, where the clock H's centre buffer sits on the bar: with the pairs abutted,
# it stood 22 um off the bar above the macros, which lengthened both the trunk's last hop
# and the bar. The tap rows keep 5 um off each macro, so the gap leaves 6 um of row.
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(?:^|[./])u_(depth|record)([0-9]+)[./]u_macro$} [$inst getName] -> kind index]} {
    dict set srams $kind$index $inst
  }
}
if {[dict size $srams] != 8} {
  error "expected 8 tile buffer SRAMs, found [dict size $srams]: [dict keys $srams]"
}
set sram_width [expr {double([[[dict get $srams depth0] getMaster] getWidth]) / $scale}]
set sram_height [expr {double([[[dict get $srams depth0] getMaster] getHeight]) / $scale}]
set pin_channel 6.048
set pair_width [expr {2 * $sram_width + $pin_channel}]
set clock_gap [expr {$channel + 6.048}]
set x [expr {$core_x + floor(($core_width - 4 * $pair_width - $clock_gap) / 2 / $site_width) * $site_width}]
set y [expr {$core_y + $part_height + floor(($spine - $sram_height) / 2 / $row_height) * $row_height}]
set half_channel [expr {int(round($pin_channel / 2 * $scale))}]
foreach index {0 1 2 3} {
  set inst [dict get $srams depth$index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  odb::dbBox_create $inst $half_channel $gap $half_channel $gap
  set inst [dict get $srams record$index]
  place_macro -macro_name [$inst getName] -location [list [expr {$x + $sram_width + $pin_channel}] $y] -orientation R0
  odb::dbBox_create $inst $half_channel $gap $half_channel $gap
  set x [expr {$x + $pair_width + ($index == 1 ? $clock_gap : 0)}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts $report [format "%-18s %-16s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {double([$box xMin]) / $scale}] [expr {double([$box yMin]) / $scale}] \
      [expr {double([$box xMax]) / $scale}] [expr {double([$box yMax]) / $scale}]]
  }
}
close $report

# Rows stay in the spine alone, cut by the halos. Wires over the partitions run on M7 and
# need no repeater in the channels, which stay for routing.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [expr {$channel / 2}] -halo_width_y 1.08

set die [$block getDieArea]
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  [expr {double([$die dx]) / $scale}] [expr {double([$die dy]) / $scale}] $part_width $part_height $channel $spine]
report_design_area
save_stage floorplan
