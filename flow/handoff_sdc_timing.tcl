# Port slacks of the final layout at one corner under one constraint file,
# to compare the top's SDC with the block's own

set bulawayo_wdf_corner $::env(LAYOUT_CORNER)
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
# The parasitics come before the constraints: the block's port budgets count
# from the register nearest the mean clock arrival, which is chosen when the
# SDC is read, and must be chosen on the final RC, as sign-off does.
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

proc port_slack {port side} {
  set paths [find_timing_paths -through $port -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    return NA
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

set rows {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {[get_full_name $port] in {core_clk fabric_clk} || $direction ni {input output}} {
    continue
  }
  lappend rows "[get_full_name $port]\t$direction\t[port_slack $port max]\t[port_slack $port min]"
}

set out [open $::env(LAYOUT_REPORT) w]
puts $out "port\tdirection\tsetup_slack\thold_slack"
puts $out [join [lsort -dictionary $rows] "\n"]
close $out
