# Setup and hold slack of a list of endpoints at one corner and mode, for the
# comparison with sign-off's timing (scripts/compare_timing.py)

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
# The parasitics come before the constraints, so that the register that the
# port budgets count from is chosen on the final RC, as in sign-off
source [file dirname [info script]]/extract_corners.tcl
set spef [file rootname $::env(LAYOUT_REPORT)].spef
extract_corners $spef
file delete $spef {*}[glob -nocomplain [file rootname $spef]_*.spef]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set in [open $::env(LAYOUT_ENDPOINTS)]
set out [open $::env(LAYOUT_REPORT) w]
while {[gets $in name] >= 0} {
  set objects [get_pins -quiet $name]
  if {[llength $objects] == 0} {
    set objects [get_ports -quiet $name]
  }
  if {[llength $objects] != 1} {
    puts $out "$name\tmissing\tmissing"
    continue
  }
  puts $out "$name\t[get_property $objects slack_max]\t[get_property $objects slack_min]"
}
close $in
close $out
