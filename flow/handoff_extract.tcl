# Parasitics of the final layout at one corner, for the hand-off

read_db $::env(LAYOUT_ODB)
define_process_corner -ext_model_index 0 $::env(LAYOUT_CORNER)
extract_parasitics -ext_model_file $::env(LAYOUT_RULES)
write_spef $::env(LAYOUT_SPEF)
