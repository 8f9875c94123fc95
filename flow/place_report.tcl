# Timing after detailed placement: totals, worst paths, and the SRAM read
# paths apart, since those wait for the early macro clock of the tree stage.

set report_file $::env(REPORTS_DIR)/3_place_paths.rpt
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set read_pins [get_pins -of_objects $macros -filter "direction == output"]
set macro_names [lmap macro $macros {get_full_name $macro}]

proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

set out [open $report_file w]

# Totals
foreach corner {slow fast} {
  puts $out "setup WNS $corner: [worst_slack -corner $corner]"
}
with_output_to_variable total {report_tns -max -digits 3}
puts $out "setup [string trim $total]"
puts $out "setup WNS of SRAM read paths, slow: [worst_slack -corner slow -through $read_pins]"

# The timer has no path filter that leaves the SRAMs out, so the worst other
# path is the first of the sorted list that starts elsewhere.
set other "none"
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  if {[file dirname $start] ni $macro_names} {
    set other "[format %.3f [get_property $path slack]] at [get_full_name [get_property $path endpoint]]"
    break
  }
}
puts $out "setup WNS of other paths, slow: $other"
puts $out ""

# Worst endpoints
puts $out [format "%8s  %-60s %s" "slack" "endpoint" "startpoint"]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 \
                -endpoint_path_count 1 -sort_by_slack] {
  puts $out [format "%8.3f  %-60s %s" [get_property $path slack] \
               [get_full_name [get_property $path endpoint]] \
               [get_full_name [get_property $path startpoint]]]
}
puts $out ""

# SRAM read paths, one line for each macro
puts $out [format "%-62s %8s  %s" "SRAM" "slack" "capture"]
set names [lsort $macro_names]
foreach macro $macros {
  dict set by_name [get_full_name $macro] $macro
}
foreach name $names {
  set macro [dict get $by_name $name]
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack \
               -through [get_pins -of_objects $macro -filter "direction == output"]]
  if {[llength $paths] == 0} {
    puts $out [format "%-62s %8s" $name "none"]
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%-62s %8.3f  %s" $name [get_property $path slack] \
               [get_full_name [get_property $path endpoint]]]
}
puts $out ""
close $out

# Worst paths in full
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay max -corner slow -through $read_pins -group_path_count 3 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report_file

# Static drop of each rail over the TopMetal1 pins, at the default activity
# and without the clock tree, so a first look only.
report_power -corner slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow
}

if {[info exists ::env(PNR_REPORT_HOOK)] && $::env(PNR_REPORT_HOOK) ne ""} {
  source $::env(PNR_REPORT_HOOK)
}
