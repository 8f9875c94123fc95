# Core clock trunk: a chain of buffers from the core_clk pin to the centre of
# the clock pins that the tree serves, so that the tree builder starts its
# first branch there rather than at the pin on the south edge. Each hop is
# at most CLOCK_TRUNK_HOP um long.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set hop_limit [expr {$::env(CLOCK_TRUNK_HOP) * $dbu}]

set port [$block findBTerm core_clk]
set port_net [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y

set sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  lappend sinks $iterm
}
set count [llength $sinks]
if {$count == 0} {
  utl::error FLW 761 "core_clk has no sinks for the trunk."
}
set centre_x [expr {round($sum_x / $count)}]
set centre_y [expr {round($sum_y / $count)}]

set length [expr {abs($centre_x - $port_x) + abs($centre_y - $port_y)}]
set hops [expr {max(1, int(ceil(double($length) / $hop_limit)))}]

# Buffers evenly along the way, the last one at the centre
set driver_net $port_net
for {set hop 1} {$hop <= $hops} {incr hop} {
  set x [expr {round($port_x + ($centre_x - $port_x) * double($hop) / $hops)}]
  set y [expr {round($port_y + ($centre_y - $port_y) * double($hop) / $hops)}]
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$hop]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block clock_trunk_net_$hop]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $output_net
  set driver_net $output_net
}

# The clock gates are kept from repair, which also refuses to move their pins.
foreach iterm $sinks {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $driver_net
  $inst setDoNotTouch $kept
}
utl::info FLW 762 [format "core_clk trunk: %d buffers over %.0f um to (%.1f, %.1f), %d sinks moved." \
                     $hops [expr {double($length) / $dbu}] [expr {double($centre_x) / $dbu}] \
                     [expr {double($centre_y) / $dbu}] $count]
