# Macro stacks: each SRAM is found by its master and by the engine index and
# store in its instance name, and placed on the site that floorplan.py gave it.

source $::env(FLOORPLAN_GEOMETRY)

set stores {
  nl_table RM_IHPSG13_1P_256x48_c2_bm_bist
  coef_store RM_IHPSG13_1P_256x32_c2_bm_bist
  wave_store RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Sites by engine and store
set sites [dict create]
foreach site $floorplan_macros {
  lassign $site engine store x y orientation
  dict set sites $engine $store [list $x $y $orientation]
}

# Place by query
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {gen_engine\\?\[([0-9]+)\\?\]\.u_engine[./]u_(nl_table|coef_store|wave_store)[./]} \
          $name -> engine store]} {
    utl::error FLW 701 "Macro $name is not an engine store."
  }
  if {[dict get $stores $store] ne [$master getName]} {
    utl::error FLW 702 "Macro $name is a [$master getName], not a [dict get $stores $store]."
  }
  if {![dict exists $sites $engine $store]} {
    utl::error FLW 703 "No site for $name at ENGINES = $floorplan_engines."
  }
  lassign [dict get $sites $engine $store] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}

if {$placed != [llength $floorplan_macros]} {
  utl::error FLW 704 "Placed $placed macros, expected [llength $floorplan_macros]."
}
utl::info FLW 705 "Placed $placed macros in [dict size $sites] engine stacks."
