# Layout picture

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Draw cells, macros and pins over the grid's top straps only, then save
set view {
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M6" visible true
  gui::fit
}
gui::show "$view; save_image -width 900 $::env(FLOW_PNG)" false
puts "picture: $::env(FLOW_PNG)"
exit
