# Pin sides: switch states and samples west, probes east, AHB, test, clocks
# and resets south, each group on its stretch of the edge.

source $::env(FLOORPLAN_GEOMETRY)

# Once frozen, every pin is placed from flow/pins.tcl, and the placer has
# none left to place.
if {[info exists ::env(PIN_PLACEMENT_FILE)] && $::env(PIN_PLACEMENT_FILE) ne ""} {
  source $::env(PIN_PLACEMENT_FILE)
  return
}

foreach region $floorplan_pins {
  lassign $region side begin end patterns
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region $side:$begin-$end
}
