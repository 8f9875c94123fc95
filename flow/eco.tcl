# ECO on the routed layout: repair what the extracted layout still misses

set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
set report_file $::env(REPORTS_DIR)/5_4_eco.rpt
set result_odb $::env(RESULTS_DIR)/5_4_eco.odb
file delete $result_odb

# Libraries and layout; the constraints follow the first extraction
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(FLOW_DIR)/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Extracted at both corners, as in the final report
source $::env(FLOW_DIR)/extract_corners.tcl
proc extract_routed_parasitics {} {
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  extract_corners $spef
  file delete $spef {*}[glob -nocomplain [file rootname $spef]_*.spef]
}

# Worst slack, ends at or under the target and limit violations at each corner
proc violations {setup_target hold_target} {
  set figures [dict create]
  foreach corner {slow fast} {
    foreach {check delay target} [list setup max $setup_target hold min $hold_target] {
      set worst [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
      set wns none
      if {[llength $worst] > 0} {
        set wns [get_property [lindex $worst 0] slack]
      }
      dict set figures $corner $check wns $wns
      set ends [find_timing_paths -path_delay $delay -corner $corner -slack_max $target \
                  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
      dict set figures $corner $check count [llength $ends]
      dict set figures $corner $check ends [lmap path [lrange $ends 0 9] {
        format "%.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]
      }]
    }
    foreach check {max_slew max_capacitance max_fanout} {
      with_output_to_variable text {report_check_types -$check -violators -corner $corner}
      dict set figures $corner $check count [regexp -all {VIOLATED} $text]
      dict set figures $corner $check ends [lrange [lmap line [split $text \n] {
        if {![string match *VIOLATED* $line]} continue
        string trim $line
      }] 0 9]
    }
  }
  return $figures
}

proc violation_count {figures} {
  set total 0
  dict for {corner checks} $figures {
    dict for {check values} $checks {
      incr total [dict get $values count]
    }
  }
  return $total
}

# Signal nets with their pins, and cells with their master and place
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Signal nets with two pins or more and no wire
proc unwired_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc cell_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [cell_place $inst]
  }
  return $places
}

proc slack_text {value} {
  if {$value eq "none"} {
    return $value
  }
  return [format %+.3f $value]
}

proc write_figures {out figures {after {}}} {
  foreach corner {slow fast} {
    foreach check {setup hold max_slew max_capacitance max_fanout} {
      set row [list $check $corner]
      foreach set [list $figures $after] {
        if {[dict size $set] == 0} {
          continue
        }
        if {$check in {setup hold}} {
          lappend row [slack_text [dict get $set $corner $check wns]]
        } else {
          lappend row -
        }
        lappend row [dict get $set $corner $check count]
      }
      puts $out [format "%-16s %-6s[string repeat { %10s} [expr {[llength $row] - 2}]]" {*}$row]
    }
  }
}

proc write_ends {out title figures} {
  dict for {corner checks} $figures {
    dict for {check values} $checks {
      if {[dict get $values count] == 0} {
        continue
      }
      puts $out ""
      puts $out "$title, $check at $corner, [dict get $values count] in all:"
      foreach line [dict get $values ends] {
        puts $out "  $line"
      }
    }
  }
}

# Margins as in the flow, raised to the targets where these are tighter
set setup_margin [expr {max($setup_target, $::env(SETUP_SLACK_MARGIN))}]
set hold_margin [expr {max($hold_target, $::env(HOLD_SLACK_MARGIN))}]

# Before. The constraints are read once the parasitics are, as sign-off reads
# them: the port budgets count from the register that at_mean_arrival picks
# when the SDC is read, and on unextracted timing it picked one whose arrival
# lay up to 17 ps off the routed mean (runs/handoff_sdc_reference.rst).
extract_routed_parasitics
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
set before [violations $setup_target $hold_target]
set out [open $report_file w]
puts $out "ECO on 5_3_fillcell.odb. Setup ends count at or below $setup_target ns and hold ends\
  at or below $hold_target ns. Repair aims at $setup_margin ns of setup and $hold_margin ns of hold."
puts $out ""
if {[violation_count $before] == 0} {
  puts $out [format "%-16s %-6s %10s %10s" check corner WNS count]
  write_figures $out $before
  puts $out ""
  puts $out "No violations, so the routed database is left as it is."
  close $out
  utl::info FLW 760 "No violations on the routed layout; nothing to change."
  exit
}
close $out

set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set rounds {}
set figures $before
remove_fillers

# Hold repair leaves a few ends in each round, and routing the new buffers
# can take a few ps off the ends that it just met. Further rounds start from
# the extracted result of the last one, until a round changes nothing.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set cells_before [cell_places $block]
  set pins_before [net_pins $block]

  # Repair
  global_route -start_incremental
  set limit_count 0
  foreach corner {slow fast} {
    foreach check {max_slew max_capacitance max_fanout} {
      incr limit_count [dict get $figures $corner $check count]
    }
  }
  if {$limit_count > 0} {
    set design_args {}
    if {[info exists ::env(SLEW_MARGIN)]} {
      lappend design_args -slew_margin $::env(SLEW_MARGIN)
    }
    if {[info exists ::env(CAP_MARGIN)]} {
      lappend design_args -cap_margin $::env(CAP_MARGIN)
    }
    repair_design {*}$design_args
  }
  if {[dict get $figures slow setup count] + [dict get $figures fast setup count] > 0} {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }
  # Setup repair can take hold slack, so hold is looked at again here.
  if {[llength [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1]] > 0} {
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
  }

  # Legalize new and resized cells only. Every other cell is locked, so that
  # its wires stay valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
      continue
    }
    if {[dict get $cells_before $name] eq [cell_place $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed or moved lose their wires
  set cells_after [cell_places $block]
  set pins_after [net_pins $block]
  set changes [dict create added 0 resized 0 moved 0 removed 0]
  set touched [dict create]
  dict for {name place} $cells_after {
    if {![dict exists $cells_before $name]} {
      dict incr changes added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $place 0]} {
      dict incr changes resized
    } elseif {[dict get $cells_before $name] ne $place} {
      dict incr changes moved
    } else {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
      dict incr changes removed
    }
  }
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  dict set changes rerouted [llength [unwired_nets $block]]
  utl::info FLW 761 "ECO round $round: [dict get $changes added] cells added, [dict get $changes resized] resized,\
    [dict get $changes moved] moved, [dict get $changes removed] removed;\
    [dict get $changes rerouted] nets to route again."

  # Route the touched nets
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

  # Antennas, as in the flow's routing step
  for {set pass 0} {$pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr pass} {
    if {[check_antennas] == 0} {
      break
    }
    repair_antennas
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
  dict set changes drc [detailed_route_num_drvs]

  extract_routed_parasitics
  set figures [violations $setup_target $hold_target]
  dict set changes left [violation_count $figures]
  lappend rounds $changes
  set changed 0
  foreach key {added resized moved removed} {
    incr changed [dict get $changes $key]
  }
  if {[dict get $changes left] == 0 || [dict get $changes drc] > 0 || $changed == 0} {
    break
  }
}
set drc_count [dict get [lindex $rounds end] drc]
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
set unrouted [llength [unwired_nets $block]]

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $result_odb

# After
extract_routed_parasitics
set after [violations $setup_target $hold_target]
set stage_report_file $::env(REPORTS_DIR)/5_4_eco_paths.rpt
source $::env(FLOW_DIR)/stage_report.tcl

set out [open $report_file a]
puts $out [format "%-16s %-6s %10s %10s %10s %10s" check corner "WNS before" before "WNS after" after]
write_figures $out $before $after
puts $out ""
puts $out [format "%-6s %8s %8s %8s %8s %10s %10s %10s" \
              round added resized moved removed rerouted "router DRC" "ends left"]
set round 0
foreach changes $rounds {
  puts $out [format "%-6d %8d %8d %8d %8d %10d %10d %10d" [incr round] {*}[dict values $changes]]
}
puts $out ""
puts $out "Antenna violations: $antenna_count"
puts $out "Unrouted nets: $unrouted"
with_output_to_variable area {report_design_area}
puts $out [string trim $area]
write_ends $out "Before" $before
write_ends $out "After" $after
close $out

set left [violation_count $after]
if {$left > 0 || $drc_count > 0 || $antenna_count > 0 || $unrouted > 0} {
  utl::error FLW 762 "ECO left $left timing or limit violations, $drc_count router violations,\
    $antenna_count antenna violations and $unrouted unrouted nets; see [file tail $report_file]."
}
utl::info FLW 763 "ECO clean: [file tail $result_odb] written."
