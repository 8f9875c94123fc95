# After the outline: scan flops, clock gates and keep-out

source $::env(FLOW_DIR)/scan_swap.tcl

# The RTL's clock gates stay as instantiated, so that repairs neither resize
# nor rebuild them.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*lgcp_*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}
utl::info FLW 713 "Kept [llength $clock_gates] clock gates."

source $::env(FLOW_DIR)/keepout.tcl
