# Congestion map of a placed level: global route from its DEF, drawn as a heat map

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

# Layers and capacity as the flow routes them
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.05
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT_FILE)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr { double([$die xMax]) / $dbu }]
set height [expr { double([$die yMax]) / $dbu }]
save_image -area [list 0 0 $width $height] -width 1600 $::env(IMAGE_FILE)
