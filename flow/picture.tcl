# Layout picture of one stage

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set level $::env(LEVEL)
set out $::env(OUT)
set stage $::env(STAGE)
set image $::env(IMAGE)

# Read the views and the stage's DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
if {$level eq "vrc_top"} {
  set part_out [expr {[info exists ::env(PART_OUT)] ? $::env(PART_OUT) : [file join [file dirname $out] vrc_part]}]
  read_lef $part_out/views/vrc_part.lef
}
read_def $out/$stage.def

# Draw the cells, SRAMs, partitions and pins, without wires: the supply mesh would hide them
proc draw {image} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1000 $image
}
file mkdir [file dirname $image]
gui::show "draw $image" false
puts "wrote $image"
