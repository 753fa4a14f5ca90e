# clock wires estimated on M5
set_wire_rc -clock -layer M5

# macro clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers, so
# their pins are taken off here and hung on the register tree once it is built.
set ::tree_macro_pins {}
set block [ord::get_db_block]
foreach clock_name {clk cfg_clk} {
  set net [$block findNet $clock_name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend ::tree_macro_pins [list [$inst getName] [[$iterm getMTerm] getName] $clock_name]
      $iterm disconnect
    }
  }
}
utl::info FLW 910 "[llength $::tree_macro_pins] macro clock pins taken off the clock nets"
