# Timing by global-route parasitics, after the flow's repair and antennas

set stage_report_file $::env(REPORTS_DIR)/5_1_grt_paths.rpt
source $::env(FLOW_DIR)/stage_report.tcl
