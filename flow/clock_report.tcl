# Clock tree figures at one corner: register latency and skew, where the
# trees start and spread, and how far each SRAM's clock leads its capture
# registers. The sign-off figures count registers only, so the macros are
# kept apart here.

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/layer_rc.tcl
# Routed stages are extracted, earlier ones estimated, and a SPEF of a
# corner's RC is read as it is
if {$::env(LAYOUT_PARASITICS) eq "spef"} {
  read_spef $::env(LAYOUT_SPEF)
} elseif {$::env(LAYOUT_PARASITICS) eq "extract"} {
  source [file dirname [info script]]/extract_corners.tcl
  set spef [file rootname $::env(LAYOUT_REPORT)].spef
  extract_corners $spef
  file delete $spef {*}[glob -nocomplain [file rootname $spef]_*.spef]
} else {
  estimate_parasitics -placement
}

source [file dirname [info script]]/clock_offsets.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_REPORT) w]
puts $out "Clock tree at the $::env(LAYOUT_CORNER) corner, from [file tail $::env(LAYOUT_ODB)]\
  with $::env(LAYOUT_PARASITICS) parasitics"
puts $out ""

proc microns {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Buffers and clock gates of a tree, level by level from its port
proc tree_levels {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set levels {}
  while {[llength $nets] > 0} {
    set level {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[string match "sg13g2_buf*" $master]} {
          lappend level $inst
          lappend next [[$inst findITerm X] getNet]
        } elseif {[string match "sg13g2_*lgcp*" $master]} {
          lappend level $inst
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
    }
    if {[llength $level] > 0} {
      lappend levels $level
    }
    set nets $next
  }
  return $levels
}

# Register latency and skew, late arrivals with OCV, and the mean early arrival
puts $out [format "%-12s %9s %8s %8s %8s %8s %8s" clock registers min mean max skew early]
foreach clock {core_clk fabric_clk} {
  set late {}
  set early 0.0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match "RM_IHPSG13_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set sum 0.0
  foreach value $late {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  puts $out [format "%-12s %9d %8.3f %8.3f %8.3f %8.3f %8.3f" $clock [llength $late] $low \
               [expr {$sum / [llength $late]}] $high [expr {$high - $low}] [expr {$early / [llength $late]}]]
}
puts $out ""

# Where each tree starts and how far it spreads
set core [$block getCoreArea]
puts $out "core centre ([microns [expr {([$core xMin] + [$core xMax]) / 2}]], [microns [expr {([$core yMin] + [$core yMax]) / 2}]])"
foreach clock {core_clk fabric_clk} {
  set levels [tree_levels $clock]
  set cells [concat {*}$levels]
  set xs [lmap inst $cells {lindex [$inst getLocation] 0}]
  set ys [lmap inst $cells {lindex [$inst getLocation] 1}]
  puts $out "$clock: [llength $cells] buffers and gates in [llength $levels] levels, within\
    ([microns [tcl::mathfunc::min {*}$xs]], [microns [tcl::mathfunc::min {*}$ys]]) to\
    ([microns [tcl::mathfunc::max {*}$xs]], [microns [tcl::mathfunc::max {*}$ys]])"
  foreach level [lrange $levels 0 3] {
    set places [lmap inst $level {
      lassign [$inst getLocation] x y
      format "(%s, %s)" [microns $x] [microns $y]
    }]
    if {[llength $places] > 8} {
      set places [lrange $places 0 7]
      lappend places "[expr {[llength $level] - 8}] more"
    }
    puts $out "  [join $places {, }]"
  }
}
puts $out ""

# SRAM clocks against their capture registers on the worst read path
puts $out [format "%-52s %8s %8s %7s %8s %8s" SRAM "macro" "capture" credit lead "slack"]
set macros [dict create]
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  dict set macros [get_full_name $macro] $macro
}
set short {}
foreach name [lsort [dict keys $macros]] {
  lassign [read_path_clocks [dict get $macros $name]] launch capture credit offset slack
  puts $out [format "%-52s %8.3f %8.3f %7.3f %8.3f %8.3f" $name $launch $capture $credit $offset $slack]
  if {[info exists ::env(LAYOUT_MIN_LEAD)] && $offset < $::env(LAYOUT_MIN_LEAD)} {
    lappend short $name
  }
}

# The read path budget needs every macro clock ahead by the lead given
if {[info exists ::env(LAYOUT_MIN_LEAD)]} {
  puts $out ""
  if {[llength $short] > 0} {
    puts $out "FAIL macro clock lead: [llength $short] macros lead by less than $::env(LAYOUT_MIN_LEAD) ns"
  } else {
    puts $out "PASS macro clock lead: every macro leads by $::env(LAYOUT_MIN_LEAD) ns or more"
  }
}
close $out
if {[llength $short] > 0} {
  utl::error FLW 746 "[llength $short] SRAM clocks lead their capture registers by less than $::env(LAYOUT_MIN_LEAD) ns."
}
