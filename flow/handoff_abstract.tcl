# Abstract and netlists of the final layout

read_db $::env(LAYOUT_ODB)

write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_LEF)

# fill and other cells without a signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(LAYOUT_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(LAYOUT_SUPPLY_NETLIST)
