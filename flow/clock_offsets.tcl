# Clock arrivals on the worst SRAM read path: the macro's clock pin (late)
# and its capture register's clock pin (early), as the setup check sees them,
# with the pessimism credit of their common branch. Extra arguments go to
# report_checks, such as -corner slow.

proc read_path_clocks {macro args} {
  set name [get_full_name $macro]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  with_output_to_variable text {
    report_checks -path_delay max {*}$args -through $outputs -group_path_count 1 \
      -format full_clock_expanded -digits 3
  }
  set launch ""
  set capture ""
  set credit 0.0
  set slack ""
  set endpoint ""
  foreach line [split $text "\n"] {
    if {[regexp {^Endpoint: (\S+)} $line -> flop]} {
      set endpoint $flop
    } elseif {[regexp {([-0-9.]+)\s+[\^v]\s+(\S+)/([AB]_CLK) } $line -> time pin]} {
      if {$pin eq $name && $launch eq ""} {
        set launch $time
      }
    } elseif {$endpoint ne "" && [regexp {([-0-9.]+)\s+[\^v]\s+(\S+)/CLK } $line -> time pin] &&
              $pin eq $endpoint} {
      set capture $time
    } elseif {[regexp {([-0-9.]+)\s+([-0-9.]+)\s+clock reconvergence pessimism} $line -> value]} {
      set credit $value
    } elseif {[regexp {^\s*([-0-9.]+)\s+slack} $line -> value]} {
      set slack $value
    }
  }
  if {$launch eq "" || $capture eq "" || $slack eq ""} {
    utl::error FLW 741 "No read path with propagated clocks through $name."
  }
  # The capture edge is one period after the launch edge.
  set period [get_property [get_clocks core_clk] period]
  set offset [expr {$capture - $period + $credit - $launch}]
  return [list $launch [expr {$capture - $period}] $credit $offset $slack $endpoint]
}
