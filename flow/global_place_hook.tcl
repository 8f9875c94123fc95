# After global placement: scan chains, then the port buffers

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/port_buffers.tcl

# The functional constraints hold scan_en at 0, and repair leaves the net of a
# constant alone. Freed for one repair, it gets a buffer tree within the
# cells' fanout limit like any other net, and the shift mode times it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
