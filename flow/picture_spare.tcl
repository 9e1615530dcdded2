# Layout picture of a release 1.3 level: cells, decap and taps, with the spare groups marked
#
# Plain filler is taken out of the picture's copy of the design, so that the physical cells
# drawn are the decap cells and the taps; the spare cells are highlighted.

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set level $::env(LEVEL)
set out $::env(OUT)
set stage $::env(STAGE)
set image $::env(IMAGE)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
if {$level eq "vrc_top"} {
  read_lef $::env(PART_OUT)/views/vrc_part.lef
}
read_def $out/$stage.def

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "picture: $removed plain fillers left out"

proc draw {image} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach width {1 2 4 6 10} {
    foreach vt {R L SL} {
      select -type Inst -filter "Master=DECAPx${width}_ASAP7_75t_$vt" -highlight 2
    }
  }
  select -type Inst -name spare_* -highlight 1
  save_image -width 1400 $image
}
file mkdir [file dirname $image]
gui::show "draw $image" false
puts "wrote $image"
