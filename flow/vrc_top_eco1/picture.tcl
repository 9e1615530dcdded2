# Picture of the ECO's cells on the top

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set out $::env(OUT)
set image $::env(IMAGE)
set part_out [expr {[info exists ::env(PART_OUT)] ? $::env(PART_OUT) : [file join [file dirname $out] vrc_part]}]

# Read the views and the final DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $part_out/views/vrc_part.lef
read_def $out/final.def

# Find the ECO's cells and the box around them
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^eco1_[0-9]+$|hit_wins_tie|fwd_hold\\\[49|dst_fwd_data\\\[49} $name]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  error "picture: no ECO cell in $out/final.def"
}
set x0 [set y0 1e12]
set x1 [set y1 -1e12]
foreach inst $cells {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set units [$block getDbUnitsPerMicron]
set margin [expr {5 * $units}]
puts [format "picture: %d ECO cells within (%.1f %.1f) to (%.1f %.1f) um" [llength $cells] \
  [expr {double($x0) / $units}] [expr {double($y0) / $units}] [expr {double($x1) / $units}] [expr {double($y1) / $units}]]

# Draw the cells with the ECO's highlighted, without wires
proc draw {image cells x0 y0 x1 y1} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst $cells {
    gui::highlight_inst [$inst getName] 0
  }
  save_image -area [list [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]] \
    -width 1000 $image
}
file mkdir [file dirname $image]
gui::show [list draw $image $cells [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] false
puts "wrote $image"
