read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# supply pins on the M8 straps
# The grid gives VDD and VSS pins on M9 only. The M8 straps become pins too, in this session's copy of
# the database, so that the top can reach the block's mesh on either of its two upper layers.
set strap_layer [[ord::get_db_tech] findLayer M8]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    utl::error FLW 951 "supply net [$net getName] has no port"
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      odb::dbBox_create $bpin $strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Every layer in use is blocked over the whole outline, so the top routes nothing across the block and
# reaches the pins at the edges and the supply straps on M8 and M9.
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
