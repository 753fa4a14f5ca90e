read_db $::env(ODB_FILE)

# Every layer in use is blocked over the whole outline, so the top routes nothing across the block and
# reaches the pins at the edges and the supply straps on M9.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

# netlists
# Fill, decap and tap cells have no signal pins, so they are kept only in the netlist with power pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(POWER_NETLIST)
