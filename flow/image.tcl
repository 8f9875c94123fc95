# Layout picture. The view "cells" leaves out the supply nets, "grid" keeps them.

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set options [list -display_option {Misc/Instances/names false}]
if {$::env(LAYOUT_VIEW) eq "cells"} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -resolution 2.0 {*}$options $::env(LAYOUT_IMAGE)
