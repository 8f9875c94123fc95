# Port timing of the final layout at one corner, or of its timing view in a
# wrapper, under the same constraints. Each port gets a delay of 0 at its
# clock's edge, so a slack reads as what the block leaves of the period.

set corner $::env(LAYOUT_CORNER)

if {[info exists ::env(LAYOUT_VIEW)]} {
  # The view as the only cell of a wrapper with the block's ports
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(LAYOUT_VIEW)
  set netlist [open $::env(LAYOUT_NETLIST)]
  set ports {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
      lappend ports "  $direction $range $name;"
    } elseif {[llength $ports] > 0} {
      break
    }
  }
  close $netlist
  set names [lmap port $ports {string trimright [lindex $port end] ";"}]
  set wrapper [file join [file dirname $::env(LAYOUT_REPORT)] wrapper_$corner.v]
  set out [open $wrapper w]
  puts $out "module block_wrapper ([join $names {, }]);"
  puts $out [join $ports "\n"]
  puts $out "  bulawayo_wdf u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design block_wrapper
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
} else {
  foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
  }
  read_db $::env(LAYOUT_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(LAYOUT_SPEF)
  set_clock_latency -source 0 [all_clocks]
}

# Every port but the clocks, on the clock of its interface
proc port_clock {port} {
  if {[string match ahb_* $port] || $port in {fabric_rst_n scan_in[15] scan_out[15]}} {
    return fabric_clk
  }
  return core_clk
}

set_input_transition 0.1 [all_inputs]
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {core_clk fabric_clk}} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set_input_delay 0 -clock [port_clock $name] $port
  } elseif {$direction eq "output"} {
    set_output_delay 0 -clock [port_clock $name] $port
  } else {
    continue
  }
  lappend ports $name
}

# Worst path through the port on each side: its slack, and for an output the
# arrival at the port. An input's path ends inside the block in the layout but
# at the view's pin, so its arrival is not comparable.
proc port_figures {port side} {
  set paths [find_timing_paths -through [get_ports $port] -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    return {NA NA}
  }
  set path [lindex $paths 0]
  set arrival -
  if {[get_property [get_ports $port] direction] eq "output"} {
    set arrival [format %.4f [get_property $path arrival]]
  }
  return [list [format %.4f [get_property $path slack]] $arrival]
}

set out [open $::env(LAYOUT_REPORT) w]
puts $out "port\tdirection\tclock\tsetup_slack\tlate_arrival\thold_slack\tearly_arrival"
foreach port [lsort -dictionary $ports] {
  lassign [port_figures $port max] setup late
  lassign [port_figures $port min] hold early
  puts $out "$port\t[get_property [get_ports $port] direction]\t[port_clock $port]\t$setup\t$late\t$hold\t$early"
}
close $out
