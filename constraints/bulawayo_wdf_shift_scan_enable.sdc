# Bulawayo-WDF scan shift mode with scan_en free, for the scan-enable report

source [file join [file dirname [info script]] bulawayo_wdf_shift.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en reaches the flops and clock gates of both clocks, so it has its
# budget against each. A flop takes it against its own clock alone: the
# other clock's arrival is cut, because the tester changes scan_en once
# against both shift clocks.
set_input_delay {*}$fabric_outside -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0.0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]
set_false_path -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
