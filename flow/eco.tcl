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

# root delay trimmed on the routed parasitics
# The root delay buffers change threshold flavour (same footprint, so no wire moves) until the latest
# register or macro clock pin of clk at SS is as near TREE_ROUTED_LATEST as it can be without passing it,
# and the mean of cfg_clk is as near the mean of clk as it can be. The placement estimate behind the tree
# read the latest sink about 10 ps later than extraction does.
proc mid_latency {pin clock_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {[regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double -strict $early]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

proc trim_score {latest reference goal} {
  set over [expr {$latest - $::env(TREE_ROUTED_LATEST)}]
  expr {abs($goal - $reference) + ($over > 0 ? 1000 + $over : 0)}
}

set flavours {L R SL}
foreach clock_name {clk cfg_clk} {
  set sinks [all_registers -clock $clock_name -clock_pins]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [string map {\\ \\\\} [$inst getName]]]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        lappend sinks $pin
      }
    }
  }
  set latencies {}
  foreach pin $sinks {
    set latency [mid_latency $pin $clock_name]
    if {$latency ne ""} { dict set latencies $pin $latency }
  }
  set latest_pin [lindex [lsort -real -stride 2 -index 1 -decreasing $latencies] 0]
  set latest [dict get $latencies $latest_pin]
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set buffers [lmap inst [$block getInsts] {
    expr {[string match clock_delay_${clock_name}* [$inst getName]] ? [$inst getName] : [continue]}
  }]
  set latest_before $latest
  set mean_before $mean

  # each round takes the single flavour change that brings the aim nearest
  while 1 {
    if {$clock_name eq "clk"} {
      set reference $latest
      set goal $::env(TREE_ROUTED_LATEST)
    } else {
      set reference $mean
      set goal $clk_mean
    }
    set score [trim_score $latest $reference $goal]
    set best {}
    foreach name $buffers {
      set master [[[$block findInst $name] getMaster] getName]
      regexp {^(.*_ASAP7_75t_)(\w+)$} $master -> base flavour
      foreach other $flavours {
        if {$other eq $flavour || [get_lib_cells -quiet */$base$other] eq ""} continue
        unset_dont_touch [get_cells $name]
        replace_cell [get_cells $name] $base$other
        set move [expr {[mid_latency $latest_pin $clock_name] - $latest}]
        replace_cell [get_cells $name] $master
        set_dont_touch [get_cells $name]
        set trial [trim_score [expr {$latest + $move}] [expr {$reference + $move}] $goal]
        if {$trial < $score - 0.5} {
          set best [list $name $base$other $move]
          set score $trial
        }
      }
    }
    if {$best eq ""} break
    lassign $best name cell move
    unset_dont_touch [get_cells $name]
    replace_cell [get_cells $name] $cell
    set_dont_touch [get_cells $name]
    set latest [expr {$latest + $move}]
    set mean [expr {$mean + $move}]
  }
  if {$clock_name eq "clk"} {
    set clk_mean $mean
  }
  utl::info FLW 935 [format "%s: mean %.1f ps, latest %.1f ps (%s) at SS, from %.1f and %.1f before the trim; root delay cells %s" \
    $clock_name $mean $latest [get_full_name $latest_pin] $mean_before $latest_before \
    [join [lmap name $buffers { [[$block findInst $name] getMaster] getName }] " "]]
}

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
