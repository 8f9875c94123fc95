# Timing view of the final layout at one corner, with only that corner loaded

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# The view carries the tree's own insertion, and the top adds its source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bulawayo_wdf_$::env(LAYOUT_CORNER) $::env(LAYOUT_LIBERTY)
