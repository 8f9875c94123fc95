# Bulawayo-WDF scan-enable report with a planted fault

source [file join [file dirname [info script]] bulawayo_wdf_shift_scan_enable.sdc]

# scan_en budget of the whole shift period
# The top is given all 40 ns, which leaves nothing for the block's scan_en
# tree, so the report must miss its max check on this file.
set_input_delay {*}$core_outside -max 40.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 40.0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0.0 -add_delay [get_ports scan_en]
