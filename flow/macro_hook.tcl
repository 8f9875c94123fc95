# After the macros: pins on their sides, capture registers at the macros

source $::env(FLOW_DIR)/pin_regions.tcl

place_pins -hor_layers $floorplan_pin_layers_horizontal \
  -ver_layers $floorplan_pin_layers_vertical

source $::env(FLOW_DIR)/capture_regions.tcl
