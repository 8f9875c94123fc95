# A buffer at every port that switches, kept as it is from here on. Timing
# driven placement removed the one on src_valid, and later repair can remove
# others.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set core [$block getCoreArea]
set added 0
set kept 0

# Clock ports get their buffers from the tree
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0 ||
      [$port getName] in $clock_ports} {
    continue
  }
  set buffers [lmap iterm [$net getITerms] {
    expr {[string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
  }]

  # Missing buffer, or logic beside the buffers: the port's cells move to a
  # new net behind one. Kept cells, such as the clock gates on scan_en, move
  # too.
  if {[llength $buffers] < [llength [$net getITerms]]} {
    set name [$port getName]
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$added"]
    set inner [odb::dbNet_create $block "port_buffer_net_$added"]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kept_cell [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $inner
      $inst setDoNotTouch $kept_cell
    }
    if {[$port getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    }
    set box [$port getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 752 "Buffered port $name."
    set buffers [list $buffer]
    incr added
  }

  foreach buffer $buffers {
    $buffer setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 751 "Kept $kept port buffers, $added of them new."
