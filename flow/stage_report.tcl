# Timing after a later stage: setup and hold at each corner, the SRAM read
# paths apart, and the worst endpoints. The caller sets stage_report_file.

proc worst_path {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.3f at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set read_pins [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]

set out [open $stage_report_file w]
foreach corner {slow fast} {
  puts $out "setup WNS $corner: [worst_path max -corner $corner]"
  puts $out "hold WNS $corner: [worst_path min -corner $corner]"
}
with_output_to_variable setup_total {report_tns -max -digits 3}
with_output_to_variable hold_total {report_tns -min -digits 3}
puts $out "setup [string trim $setup_total]"
puts $out "hold [string trim $hold_total]"
puts $out "setup WNS of SRAM read paths, slow: [worst_path max -corner slow -through $read_pins]"
puts $out "hold WNS into SRAM inputs, slow: [worst_path min -corner slow -to $macro_inputs]"
puts $out "hold WNS into SRAM inputs, fast: [worst_path min -corner fast -to $macro_inputs]"
with_output_to_variable area {report_design_area}
puts $out [string trim $area]
puts $out ""

foreach delay {max min} {
  puts $out [format "%8s  %-60s %s" "slack" "endpoint ($delay)" "startpoint"]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $out [format "%8.3f  %-60s %s" [get_property $path slack] \
                 [get_full_name [get_property $path endpoint]] \
                 [get_full_name [get_property $path startpoint]]]
  }
  puts $out ""
}
close $out

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $stage_report_file
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $stage_report_file
