# Picture of a placed level from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
foreach lef [glob -nocomplain build/handoff/*/*.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and macros, without the grid and the routing blockages
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Without an area the offscreen view has no size and nothing is written. At more
# than 0.2 um a pixel the cells of the top's strip vanish.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr { double([$die xMax]) / $dbu }]
set height [expr { double([$die yMax]) / $dbu }]
set pixels [expr { max(1600, int($width / 0.2)) }]
save_image -area [list 0 0 $width $height] -width $pixels $::env(IMAGE_FILE)
