# Congestion map of a layout after the clock tree, from a global route of its own
#
# PICTURE_DEF (the clock-tree DEF), PICTURE_PNG. The router's database does
# not load here, so the layout is routed again globally with the flow's
# layers and adjustment, and the map shows that route's use of each gcell.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_128x64.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x256.lef
read_def $::env(PICTURE_DEF)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -allow_congestion -verbose

gui::show [format {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 640 %s
} $::env(PICTURE_PNG)] false
