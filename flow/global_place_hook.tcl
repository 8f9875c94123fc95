# After global placement: scan chains, then the port buffers

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
