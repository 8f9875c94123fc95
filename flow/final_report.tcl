# Timing of the final layout at both corners, from its extracted parasitics

define_corners slow fast
foreach lib $::env(LAYOUT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LAYOUT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_ODB)
# parasitics before constraints, as sign-off reads them, so that the port
# budgets count from the register picked on extracted timing
source [file dirname [info script]]/extract_corners.tcl
extract_corners $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set stage_report_file $::env(LAYOUT_REPORT)
source [file dirname [info script]]/stage_report.tcl
