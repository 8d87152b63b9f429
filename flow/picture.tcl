# Picture of a layout, from its DEF

source [file join [file dirname [info script]] lefs.tcl]
read_def $::env(DEF)

# Cells, macros and pins with the M5 straps; the rails and upper mesh would hide them.
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  foreach layer {M4 M5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1200 $::env(IMAGE)
}
gui::show $view false
