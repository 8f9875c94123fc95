# Instances of a saved stage, for scripts/area_breakdown.py

read_db $::env(LAYOUT_ODB)
set out [open $::env(LAYOUT_REPORT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName]\t[[$inst getMaster] getName]"
}
close $out
