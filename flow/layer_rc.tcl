# Wire values for estimates at each corner. The platform's values are
# nominal. Sign-off extracts the slow corner at maximum and the fast corner at
# minimum RC, with 1.12 and 0.88 times the nominal capacitance, and the flow's
# nominal estimates read setup 0.15 ns better than sign-off at the slow corner
# (runs/timing_correlation.rst). Each capacitance is scaled the same way here.

source $::env(PLATFORM_DIR)/setRC.tcl

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
foreach line $rc_lines {
  if {![regexp {^\s*set_(layer|wire)_rc\s.*-capacitance\s+(\S+)} $line -> kind capacitance]} {
    continue
  }
  foreach {corner scale} $::env(RC_CORNER_CAPACITANCE) {
    regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$capacitance * $scale}]" scaled
    # A session of one corner, such as the clock report, has no named corners.
    if {[info exists ::env(LAYOUT_CORNER)]} {
      if {$corner eq $::env(LAYOUT_CORNER)} {
        {*}[string trim $scaled]
      }
    } else {
      {*}[string trim $scaled] -corner $corner
    }
  }
}
