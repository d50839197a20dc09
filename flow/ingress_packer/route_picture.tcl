# Small picture of the routed top, without the power grid

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_FILE)
