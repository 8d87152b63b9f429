# Picture of the routed layout, from its DEF

source [file join [file dirname [info script]] lefs.tcl]
read_def $::env(DEF)

# Signal wires on M2 to M7 with the cells and macros. The supply mesh on M8 and M9 would hide them.
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1200 $::env(IMAGE)
}
gui::show $view false
