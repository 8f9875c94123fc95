# scan_en at the shift clock: its arrival and slew at every scan-enable pin of
# the scan flops and every test-enable pin of the clock gates, and its worst
# setup and hold slack, at one corner with the layout's extracted parasitics

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/extract_corners.tcl
set spef [file rootname $::env(LAYOUT_REPORT)].spef
extract_corners $spef
file delete {*}[glob -nocomplain [file rootname $spef]_*.spef]

set loads {}
foreach pin [get_pins -hierarchical */SCE] {
  lappend loads $pin
}
set count [llength $loads]
if {$count == 0} {
  error "No scan-enable pin found."
}

set worst_arrival 0.0
set worst_slew 0.0
set worst_pin ""
set slew_pin ""
foreach pin $loads {
  set arrival [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$fall > $arrival} {
    set arrival $fall
  }
  set slew [get_property $pin slew_max]
  if {$arrival > $worst_arrival} {
    set worst_arrival $arrival
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set slew_pin [get_full_name $pin]
  }
}

set out [open $::env(LAYOUT_REPORT) w]
puts $out "scan_en at the $::env(LAYOUT_CORNER) corner in the shift mode, from [file tail $::env(LAYOUT_ODB)]"
puts $out ""
puts $out [format "scan-enable and test-enable pins  %d" $count]
puts $out [format "latest arrival                    %.3f ns at %s" $worst_arrival $worst_pin]
puts $out [format "largest slew                      %.3f ns at %s" $worst_slew $slew_pin]
puts $out ""
close $out
with_output_to_variable setup {
  report_checks -path_delay max -from [get_ports scan_en] -format full -digits 3 -fields {slew cap fanout}
}
with_output_to_variable hold {
  report_checks -path_delay min -from [get_ports scan_en] -format full -digits 3 -fields {slew cap fanout}
}
set out [open $::env(LAYOUT_REPORT) a]
puts $out $setup
puts $out $hold
close $out

# A missed check fails the report
foreach delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -from [get_ports scan_en] -group_path_count 1] 0]
  if {$path eq ""} {
    error "No $delay path from scan_en."
  }
  set slack [get_property $path slack]
  if {$slack < 0} {
    error [format "scan_en misses its %s check by %.3f ns." $delay [expr {-$slack}]]
  }
}
