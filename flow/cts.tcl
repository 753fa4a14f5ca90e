# The tree builder stops on a sink held by dont_touch, so the spare flops are free during the tree and held
# again after it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+\.flop$} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# clock wires estimated on M5
set_wire_rc -clock -layer M5

# macro clock gates off the tree
# Every macro clock pin is driven by a clock gate of its own. The tree builder would give those gates a
# macro tree of their own, clocked well before the registers, so each gate's clock pin is taken off here
# and hung on the register tree once it is built.
set ::tree_macro_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set gate NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "NULL"} continue
    set gate_clock [$gate findITerm CLK]
    set clock_name [[$gate_clock getNet] getName]
    if {$clock_name ni {clk cfg_clk}} {
      error "cts: macro gate [$gate getName] is clocked from $clock_name, not from a clock port"
    }
    lappend ::tree_macro_pins [list [$inst getName] [[$iterm getMTerm] getName] $clock_name [$gate getName]]
    $gate_clock disconnect
  }
}

# every macro clock pin must be behind its gate
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in {clk cfg_clk}} {
      error "cts: macro pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] without a gate"
    }
  }
}
set macros [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? 1 : [continue]} }]]
set gated_macros [llength [lsort -unique [lmap pin $::tree_macro_pins { lindex $pin 0 }]]]
if {$gated_macros != $macros} {
  error "cts: $gated_macros of $macros macros have a clock gate on their clock pins"
}
utl::info FLW 910 "[llength $::tree_macro_pins] macro clock gates taken off the clock nets"
