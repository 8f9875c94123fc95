# Bulawayo-WDF scan shift mode

# core clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.19 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# Every flop takes its scan input and every clock gate is open while shifting.
# The shift mode is the state with scan_en at 1, so scan_en is held there. Its
# edges between shift and capture are timed as an input at the shift clock by
# the scan-enable report (constraints/bulawayo_wdf_shift_scan_enable.sdc).
set_case_analysis 1 [get_ports scan_en]
# Resets come straight from their pins, so a shifted pattern cannot clear the engines.
set_case_analysis 1 [get_ports test_mode]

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

# core clock ports
# Chains 0 to 14 are on the core clock and chain 15 on the fabric clock.
set core_inputs [get_ports {
    sw_state* src_valid src_data* probe_ready core_rst_n scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set core_outputs [get_ports {
    src_ready probe_valid probe_data*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# fabric clock ports
set fabric_inputs [get_ports {
    ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*
    fabric_rst_n scan_in[15]
}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[15]}]
set_input_delay {*}$fabric_outside -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_outputs

# core and fabric crossings
# No chain crosses between the clocks, and the functional crossings land on
# synchronizers or held data, so each direction is bounded to one core period.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no fixed edge pair to check against.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
