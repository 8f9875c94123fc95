# Nominal extraction of a routed DEF by the same extractor and rules as the
# sign-off parasitics. Read fresh from the LEF, the cut layers keep the
# technology's resistance. The layout sessions scale the result to each
# corner (flow/extract_corners.tcl).

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LAYOUT_SPEF)
