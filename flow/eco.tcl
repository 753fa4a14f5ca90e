# Timing repair on the routed database, before the filler cells. Only new and resized cells move, and only
# the nets on their pins are routed again.
set block [ord::get_db_block]
file delete -force $::env(REPORTS_DIR)/5_3_eco_drc.rpt
set_propagated_clock [all_clocks]

# The timer takes extracted parasitics only from a SPEF, so each extraction is written and read back.
define_process_corner -ext_model_index 0 X
proc routed_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_3_eco.spef
  read_spef $::env(RESULTS_DIR)/5_3_eco.spef
}

routed_parasitics
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
utl::info FLW 931 [format "routed: setup %.2f ps, hold %.2f ps" $setup_before $hold_before]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
if {$setup_before >= $::env(ECO_SETUP_MARGIN) && $hold_before >= $::env(ECO_HOLD_MARGIN)} {
  utl::info FLW 932 "no repair needed"
  return
}

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# repair on the global routes' estimate, which follows each change
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0

# legalize the changed cells alone
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
global_route -end_incremental

# nets of the changed cells lose their old wires
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 933 "[llength $changed] cells changed, [dict size $nets] nets to route again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

routed_parasitics
utl::info FLW 934 [format "after repair: setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
