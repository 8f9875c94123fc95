# Scan chains by location, after global placement: chains 0 to 14 on
# core_clk and chain 15 on fabric_clk, each a run of neighbouring flops.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set buffer_master [$db findMaster sg13g2_buf_1]
set band [expr {50 * [$block getDbUnitsPerMicron]}]

proc scan_flops_of {clock scan_masters} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] in $scan_masters} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops in bands 50 um tall, west to east and back, so that a chain stays local
proc snake_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

# Cells left driving nothing once a port has a new driver
proc remove_dangling {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1} {
        remove_dangling [$iterm getInst]
      }
    }
  }
}

proc output_net {flop block} {
  foreach pin {Q Q_N} {
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
  [$flop findITerm Q] connect $net
  return $net
}

proc place_at_port {inst port block} {
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc stitch_chain {index flops block buffer_master} {
  # Scan input, or the port buffer behind it
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_1" && [$iterm isInputSignal]} {
      set net [[[$iterm getInst] findITerm X] getNet]
      set buffered 1
    }
  }

  # Port buffering skipped the inputs that the netlist left unread, and
  # every port that switches needs a buffer.
  if {!$buffered} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    set buffered_net [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered_net
    place_at_port $buffer $port $block
    set net $buffered_net
  }

  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [output_net $flop $block]
  }

  # The scan output was tied low in the netlist
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dangling $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  place_at_port $buffer $port $block
}

# Core chains, with no chain ending on a synchronizer's first stage
set core_flops [snake_order [scan_flops_of core_clk $scan_masters] $band]
set length [expr {([llength $core_flops] + 14) / 15}]
for {set index 0} {$index < 15} {incr index} {
  set chain [lrange $core_flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
  if {[string match "*_sync.stage1_q*" [[lindex $chain end] getName]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  stitch_chain $index $chain $block $buffer_master
}

set fabric_flops [snake_order [scan_flops_of fabric_clk $scan_masters] $band]
if {[string match "*_sync.stage1_q*" [[lindex $fabric_flops end] getName]]} {
  set fabric_flops [lreplace $fabric_flops end-1 end [lindex $fabric_flops end] \
                      [lindex $fabric_flops end-1]]
}
stitch_chain 15 $fabric_flops $block $buffer_master

set stitched [expr {[llength $core_flops] + [llength $fabric_flops]}]
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr total
  }
}
if {$stitched != $total} {
  utl::warn FLW 721 "[expr {$total - $stitched}] scan flops are on neither clock and stay off the chains."
}

global_connect
utl::info FLW 720 "Stitched [llength $core_flops] core flops in 15 chains of up to $length,\
  [llength $fabric_flops] fabric flops in one."
