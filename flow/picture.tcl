# Picture of a placed or routed layout: macros, cells and pins, without the grid

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_128x64.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x256.lef
read_def $::env(PICTURE_DEF)

# With PICTURE_NETS set, the picture shows only the outlines of the macros
# and cells, with those nets and the cells in PICTURE_CELLS highlighted, as
# for the nets that an ECO rerouted.
if { [info exists ::env(PICTURE_NETS)] } {
  gui::show [format {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name {%s} {
      select -type Net -name $name -highlight 0
    }
    foreach name {%s} {
      select -type Inst -name $name -highlight 1
    }
    save_image -width 640 %s
  } $::env(PICTURE_NETS) [expr {[info exists ::env(PICTURE_CELLS)] ? $::env(PICTURE_CELLS) : ""}] \
    $::env(PICTURE_PNG)] false
  exit
}

# Cells show by their M1 shapes, pins by M5 and M6. With PICTURE_ROUTES
# set, the signal wires on M4 to M7 are drawn too, and the cells' M1 only
# as outlines.
set routes [expr {[info exists ::env(PICTURE_ROUTES)] ? "true" : "false"}]
set cells [expr {$routes ? "false" : "true"}]
gui::show [format {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible %s
  gui::set_display_controls "Layers/M1" visible %s
  gui::set_display_controls "Layers/M4" visible %s
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Layers/M7" visible %s
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 640 %s
} $routes $cells $routes $routes $::env(PICTURE_PNG)] false
