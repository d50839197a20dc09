# Picture of a layout from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M7" visible true
save_image -resolution 0.25 $::env(PICTURE_FILE)
