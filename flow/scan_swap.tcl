# Scan flops in place of plain flops, before the grid. Each scan flop keeps
# the name and nets of the flop that it replaces. SCE joins scan_en, and SCD
# takes the flop's own output until the chains are stitched by location.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 710 "Port scan_en drives no net."
}

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  if {[dict exists $nets Q]} {
    [$flop findITerm SCD] connect [dict get $nets Q]
  } elseif {[dict exists $nets Q_N]} {
    [$flop findITerm SCD] connect [dict get $nets Q_N]
  } else {
    utl::error FLW 712 "Flop $name drives nothing."
  }
  $flop setDoNotTouch $dont_touch
  incr swapped
}

utl::info FLW 711 "Swapped $swapped flops for scan flops."
