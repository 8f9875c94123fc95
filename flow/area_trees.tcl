# Hold and repair buffers of a final layout, and hold slack at the fast corner
# at every register input and output. LAYOUT_PARASITICS is extracted (the
# layout's fast SPEF) or estimated (placement estimates, as hold repair sees
# them before routing); LAYOUT_REMOVE_HOLD=1 takes every hold buffer out first.
# scripts/area_breakdown.py reads what this writes.

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(LAYOUT_REPORT)

proc buffer_kind {inst} {
  set name [$inst getName]
  if {[regexp {^hold\d} $name]} {
    return hold
  }
  if {[regexp {^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d} $name]} {
    return repair
  }
  return other
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Driver above a tree of buffers of one kind
proc tree_root {inst kind} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $net]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none - $net]
    }
    if {[buffer_kind [$driver getInst]] ne $kind} {
      return [list pin [pin_name $driver] $net]
    }
    set inst [$driver getInst]
  }
}

# Loads below a buffer, through buffers of the same kind
proc tree_loads {inst kind} {
  set loads {}
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    set net [[$current findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[buffer_kind $load] eq $kind} {
        lappend todo $load
      } else {
        lappend loads [list pin [pin_name $iterm] [[$iterm getMTerm] getName] [[$load getMaster] isBlock]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName] - 0]
    }
  }
  return $loads
}

# Parasitics, then the constraints, as sign-off reads them
set ::clock_tree_built 1
if {$::env(LAYOUT_PARASITICS) eq "extracted"} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  set ::env(LAYOUT_CORNER) fast
  source [file dirname [info script]]/layer_rc.tcl
}
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Buffer trees
set holds {}
if {$::env(LAYOUT_PARASITICS) eq "extracted"} {
  set out [open $prefix.buffers w]
  set tree_out [open $prefix.hold_trees w]
  foreach inst [$block getInsts] {
    set kind [buffer_kind $inst]
    if {$kind eq "other"} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [tree_root $inst $kind] root_kind root root_net
    puts $out [join [list $kind [$inst getName] [$master getName] $area $root_kind $root [$root_net getName]] "\t"]
    if {$kind ne "hold"} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [buffer_kind [$driver getInst]] eq "hold"} {
      continue
    }
    foreach load [tree_loads $inst hold] {
      puts $tree_out [join [concat [list [$inst getName] $root_kind $root] $load] "\t"]
    }
  }
  close $out
  close $tree_out
}

if {$::env(LAYOUT_REMOVE_HOLD)} {
  foreach inst [$block getInsts] {
    if {[buffer_kind $inst] eq "hold"} {
      lappend holds [$inst getName]
    }
  }
  remove_buffers [get_cells $holds]
}
if {$::env(LAYOUT_PARASITICS) ne "extracted"} {
  estimate_parasitics -placement
}

# Hold slack of every register input and output
set out [open $prefix.slacks w]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  puts $out "[get_full_name $pin]\t[get_property $pin slack_min]"
}
close $out
utl::info FLW 790 "Wrote $prefix.slacks, [llength $holds] hold buffers taken out."
