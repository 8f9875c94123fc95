# Layout as DEF, for the viewer and the floorplan check

read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
