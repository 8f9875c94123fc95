# Small layout picture for the README: cells and macros, no supply nets

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -resolution 3.0 \
  -display_option {Misc/Instances/names false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(LAYOUT_IMAGE)
