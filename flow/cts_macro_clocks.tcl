# Before the tree: the SRAMs' clock pins come off the core clock, so that
# the tree is built and balanced for the registers alone. The hook after
# the tree joins each macro higher up on its capture registers' branch.

set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 731 "[$inst getName]/[[$iterm getMTerm] getName] has no clock net."
    }
    lappend ::macro_clock_pins [list $inst $iterm]
    $iterm disconnect
  }
}
utl::info FLW 732 "Took [llength $::macro_clock_pins] SRAM clock pins off the tree."
