# Bulawayo-WDF functional mode

# core clock
create_clock -name core_clk -period 6.25 [get_ports core_clk]
set_clock_uncertainty -setup 0.19 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# Scan shift is off in this mode, so the clock gates' test enables are low.
set_case_analysis 0 [get_ports scan_en]
# The test mode is off, so every reset goes through its synchronizer and pipeline.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# switch states (west)
set_input_delay {*}$core_outside -max 2.5 [get_ports sw_state*]
set_input_delay {*}$core_outside -min 0.0 [get_ports sw_state*]

# source samples (west)
set source_inputs [get_ports {src_valid src_data*}]
set_input_delay {*}$core_outside -max 2.8 $source_inputs
set_input_delay {*}$core_outside -min 0.0 $source_inputs
set_output_delay {*}$core_outside -max 2.8 [get_ports src_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports src_ready]

# probe output (east)
set probe_outputs [get_ports {probe_valid probe_data*}]
set_input_delay {*}$core_outside -max 3.4 [get_ports probe_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports probe_ready]
set_output_delay {*}$core_outside -max 3.4 $probe_outputs
set_output_delay {*}$core_outside -min 0.0 $probe_outputs

# AHB-Lite slave (south)
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# asynchronous resets
set reset_inputs [get_ports {core_rst_n fabric_rst_n}]
# Both resets assert without a clock and are released through synchronizers,
# so the pin is held to one core period and its removal is left to the synchronizer.
set_max_delay 6.25 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# core and fabric crossings
# The two clocks are asynchronous and every crossing lands on a synchronizer or
# on data held stable behind one, so each direction is bounded to one core period
# instead of being timed at a phase that never repeats.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no fixed edge pair to check against.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# scan ports
# Nothing drives or samples the chains in this mode, but the layout joins each
# port to a chain of one clock (0 to 14 core, 15 fabric). Each keeps a check
# against that clock at a quarter of its period, as in the shift mode, in place
# of a false path that the unstitched netlist could not match.
set core_scan_inputs [get_ports {
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set core_scan_outputs [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
}]
set_input_delay {*}$core_outside -max 1.56 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 1.56 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 5.0 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 5.0 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[15]}]
