# Read capture registers at the macros' pin edges. The read path leaves no
# time for a wire across the engine, so each wrapper's registers get an
# inclusive region over a band of rows along its macro's data outputs, made
# before global placement. Other cells may still use the band.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_rows 4

set row_y [lmap row [$block getRows] {[$row getBBox] yMin}]
set row_bottom [tcl::mathfunc::min {*}$row_y]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# The macro placer's soft blockages cover the halo and the channels, which
# the placer counts as full, so each band is cut out of them.
proc cut_soft_blockages {block x0 y0 x1 y1} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] || [$box xMax] <= $x0 || [$box xMin] >= $x1 ||
        [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    set inst [$blockage getInstance]
    odb::dbBlockage_destroy $blockage
    set mx0 [expr {max($bx0, $x0)}]
    set mx1 [expr {min($bx1, $x1)}]
    set pieces [list \
      [list $bx0 $by0 $x0 $by1] [list $x1 $by0 $bx1 $by1] \
      [list $mx0 $by0 $mx1 $y0] [list $mx0 $y1 $mx1 $by1]]
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        set cut [odb::dbBlockage_create $block $px0 $py0 $px1 $py1 $inst]
        $cut setSoft
      }
    }
  }
}

# A row whose n-well faces the macro must keep the well spacing to the
# macro's own n-well (NW.b1, 1.8 um), which reaches 0.23 um past its outline,
# while the row's well reaches 0.39 um past the row. Such a row starts at
# least 2.5 um from the outline, or the band moves one row further out.
set nwell_clearance [expr {round(2.5 * $dbu)}]

proc row_orient {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  return ""
}

set regions 0
set members 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set name [$macro getName]
  if {![regexp {gen_engine\\?\[([0-9]+)\\?\]\.u_engine[./]u_(nl_table|coef_store|wave_store)[./]} \
          $name -> engine store]} {
    utl::error FLW 721 "Macro $name is not an engine store."
  }

  # Pin edge and span of the data outputs
  set xs {}
  set ys {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[AB]_DOUT\[} $pin]} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    utl::error FLW 722 "Macro $name has no data output pins."
  }
  set outline [$macro getBBox]
  set pin_y [tcl::mathfunc::max {*}$ys]
  set x0 [expr {max([tcl::mathfunc::min {*}$xs], [$core xMin])}]
  set x1 [expr {min([tcl::mathfunc::max {*}$xs], [$core xMax])}]
  set depth [expr {$band_rows * $row_height}]
  if {abs($pin_y - [$outline yMax]) < abs($pin_y - [$outline yMin])} {
    set y0 [expr {$row_bottom + int(ceil(double([$outline yMax] - $row_bottom) / $row_height)) * $row_height}]
    if {[row_orient $block $y0] eq "MX" && $y0 - [$outline yMax] < $nwell_clearance} {
      set y0 [expr {$y0 + $row_height}]
    }
    set y1 [expr {$y0 + $depth}]
    set gap [list [expr {[$outline xMin] - $nwell_clearance}] [$outline yMax] \
               [expr {[$outline xMax] + $nwell_clearance}] $y0]
  } else {
    set y1 [expr {$row_bottom + int(floor(double([$outline yMin] - $row_bottom) / $row_height)) * $row_height}]
    if {[row_orient $block [expr {$y1 - $row_height}]] eq "R0" && [$outline yMin] - $y1 < $nwell_clearance} {
      set y1 [expr {$y1 - $row_height}]
    }
    set y0 [expr {$y1 - $depth}]
    set gap [list [expr {[$outline xMin] - $nwell_clearance}] $y1 \
               [expr {[$outline xMax] + $nwell_clearance}] [$outline yMin]]
  }

  # Nothing, fill included, goes between the macro and the band, nor beside
  # the macro's corners there.
  lassign $gap gx0 gy0 gx1 gy1
  set gx0 [expr {max($gx0, [$core xMin])}]
  set gx1 [expr {min($gx1, [$core xMax])}]
  if {$gy1 > $gy0} {
    odb::dbBlockage_create $block $gx0 $gy0 $gx1 $gy1
  }

  cut_soft_blockages $block $x0 $y0 $x1 $y1

  set region [odb::dbRegion_create $block capture_e${engine}_$store]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region capture_e${engine}_$store]

  # The wrapper holds the macro, its tie cells, and the capture registers
  # with their own tie cells.
  set prefix [string range $name 0 end-[string length u_macro]]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[string equal -length [string length $prefix] $prefix $inst_name] &&
        ![string equal -length [string length $name] $name $inst_name]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 723 "No capture registers found beside $name."
  }
  utl::info FLW 724 [format "Region capture_e%s_%s: %d cells in %.2f %.2f %.2f %.2f." \
                       $engine $store $count [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                       [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  incr regions
  incr members $count
}
utl::info FLW 725 "Made $regions capture regions holding $members cells."
