# After the tree: the SRAMs' clock pins join the tree ahead of their capture
# registers, then the port budgets, which count from the tree's mean arrival,
# are read again before setup and hold repair.

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_offsets.tcl
set block [ord::get_db_block]

# Early SRAM clocks. Each macro goes on the branch that feeds most of its
# capture registers, one buffer level higher at a time, until its clock leads
# theirs by 0.4 ns after OCV at the slow corner. The review asks for 0.3 ns,
# and routing took up to 0.06 ns off a lead measured here.
set macro_clock_lead 0.4
set macro_pins [dict create]
set levels [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst iterm
  dict lappend macro_pins $inst $iterm
}

# Branch of each macro: the leaf net that feeds most of its capture
# registers, then the nets above it, up to the clock port or a gate
set branches [dict create]
dict for {inst iterms} $macro_pins {
  set name [$inst getName]
  regexp {gen_engine\\?\[([0-9]+)\\?\]\.u_engine[./]u_(nl_table|coef_store|wave_store)[./]} $name -> engine store
  set group [$block findGroup capture_e${engine}_$store]
  if {$group eq "NULL"} {
    utl::error FLW 742 "No capture region for $name."
  }

  set leaves [dict create]
  foreach flop [$group getInsts] {
    set clock_pin [$flop findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      dict incr leaves [[$clock_pin getNet] getName]
    }
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]

  set branch [list [$block findNet $leaf]]
  while 1 {
    set driver [[lindex $branch end] getFirstOutput]
    if {$driver eq "NULL" || ![string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend branch [[[$driver getInst] findITerm A] getNet]
  }
  if {[llength $branch] < 2} {
    utl::error FLW 744 "No buffer above the capture registers of $name."
  }
  dict set branches $inst $branch
  dict set levels $inst 0
}

# Each macro's clock pins hang on a buffer of their own, which stands beside
# the driver of the branch that it joins. Joined straight to a branch, the
# pins and the long wire to them made that branch and the capture registers
# on it up to 0.45 ns late at the slow corner (runs/clock_tree.rst).
set macro_clock_master [[ord::get_db] findMaster sg13g2_buf_8]
set macro_buffers [dict create]
dict for {inst iterms} $macro_pins {
  set name [string map {. _ / _ [ _ ] _ \\ {}} [$inst getName]]
  set buffer [odb::dbInst_create $block $macro_clock_master ${name}_clock_buffer]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set macro_buffers $inst [$buffer findITerm A]
}

# Macros that share a net slow each other down, so every lead is measured
# again once all are joined, until none moves.
for {set pass 1} {$pass <= 4} {incr pass} {
  set moved 0
  dict for {inst iterms} $macro_pins {
    set branch [dict get $branches $inst]
    set level [dict get $levels $inst]
    set macro [get_cells [$inst getName]]
    set offset -1.0
    if {$level > 0} {
      lassign [read_path_clocks $macro -corner slow] launch capture credit offset slack
    }
    while {$offset < $macro_clock_lead && $level < [llength $branch] - 1} {
      incr level
      set buffer_input [dict get $macro_buffers $inst]
      set branch_net [lindex $branch $level]
      $buffer_input disconnect
      $buffer_input connect $branch_net
      set driver [$branch_net getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
      } else {
        lassign [[lindex [$branch_net getBTerms] 0] getFirstPinLocation] found x y
      }
      [$buffer_input getInst] setLocation $x $y
      estimate_parasitics -placement
      lassign [read_path_clocks $macro -corner slow] launch capture credit offset slack
      set moved 1
    }
    dict set levels $inst $level
  }
  if {!$moved} {
    break
  }
}

dict for {inst iterms} $macro_pins {
  set name [$inst getName]
  set level [dict get $levels $inst]
  set net [lindex [dict get $branches $inst] $level]
  lassign [read_path_clocks [get_cells $name] -corner slow] launch capture credit offset slack
  if {$offset < $macro_clock_lead} {
    utl::warn FLW 745 [format "%s leads its capture registers by only %.3f ns." $name $offset]
  }
  utl::info FLW 743 [format "%s: clock on %s, %d levels above its registers, %.3f ns ahead, read slack %.3f ns." \
                       $name [$net getName] $level $offset $slack]
}

# Constraints again, then repair
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set stage_report_file $::env(REPORTS_DIR)/4_cts_paths.rpt
source $::env(FLOW_DIR)/stage_report.tcl
