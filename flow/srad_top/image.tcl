# srad_top layout picture

set flow_corner SS
source flow/srad_top/settings.tcl

# Read the kit, the partition abstract and the layout
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
  read_lef $lef
}
read_lef $partition_lef
read_def $::env(LAYOUT_DEF)

# Hide the layers that would cover the cells
set options {}
foreach layer [split $::env(LAYOUT_HIDDEN_LAYERS)] {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.25 {*}$options $::env(LAYOUT_IMAGE)
puts "picture: wrote $::env(LAYOUT_IMAGE)"
