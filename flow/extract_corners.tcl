# Extraction for timing at both corners, made as the sign-off parasitics are.
# The layout tool's own extractor read about 8% more capacitance per net than
# the one that makes the sign-off parasitics (runs/timing_correlation.rst), so
# the routed layout goes out as DEF to that extractor (flow/extract_def.tcl)
# and comes back as one nominal SPEF. Each corner reads a copy of it with its
# capacitance unit scaled. A nominal SPEF already made for this layout can be
# given as LAYOUT_NOMINAL_SPEF.

set ::extract_script [file join [file dirname [file normalize [info script]]] extract_def.tcl]

proc extract_corners {spef} {
  if {[info exists ::env(LAYOUT_NOMINAL_SPEF)]} {
    set spef $::env(LAYOUT_NOMINAL_SPEF)
  } else {
    set def [file rootname $spef].def
    write_def $def
    set ::env(LAYOUT_DEF) $def
    set ::env(LAYOUT_SPEF) $spef
    set ::env(LAYOUT_LEFS) $::env(EXTRACT_LEFS)
    exec $::env(EXTRACT_EXE) -exit -no_init -threads 4 $::extract_script \
      > [file rootname $spef]_extract.log 2>@1
    file delete $def
  }

  foreach {corner scale} $::env(RC_CORNER_CAPACITANCE) {
    set corner_spef [file rootname $spef]_$corner.spef
    set in [open $spef]
    set out [open $corner_spef w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $out "*C_UNIT [expr {$value * $scale}] $unit"
        break
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {![info exists ::env(LAYOUT_CORNER)]} {
      read_spef -corner $corner $corner_spef
    } elseif {$corner eq $::env(LAYOUT_CORNER)} {
      read_spef $corner_spef
    }
  }
}
