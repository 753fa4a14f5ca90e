set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc output_of {object} {
  foreach iterm [$object getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

# leaves of the register tree
# Nets reached from the clock port through the tree's buffers, not through the clock gates, that drive
# register clock pins directly.
proc tree_leaves {clock_name} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $clock_name]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $name]} {
        lappend queue [[output_of [$iterm getInst]] getNet]
      } elseif {[string match *DF* $name]} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

# macro clock pins onto the register tree
# Each pin gets a buffer of its own on the net that feeds its nearest leaf buffer, so that it sits at the
# depth of the registers around it. A macro clock pin loads as much as a leaf net (about 25 fF), hence
# the strong cell.
set leaves {}
foreach pin $::tree_macro_pins {
  lassign $pin inst_name term_name clock_name
  if {![dict exists $leaves $clock_name]} {
    dict set leaves $clock_name [tree_leaves $clock_name]
  }
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest NULL
  set nearest_distance inf
  foreach net [dict get $leaves $clock_name] {
    set leaf [[output_of $net] getInst]
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  $iterm connect $feed
  set name [regsub -all {[^A-Za-z0-9]+} $inst_name/$term_name _]
  insert_buffer -buffer_cell $::env(TREE_MACRO_CELL) -load_pins [get_pins [string map {\\ \\\\} $inst_name]/$term_name] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name clock_$name -net_name clock_$name
  utl::info FLW 911 [format "%s/%s clocked from %s, its leaf %.1f um away" $inst_name $term_name [$feed getName] \
    [expr {$nearest_distance / double($micron)}]]
}

# constraints again, with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
estimate_parasitics -placement

# latency at the slow corner, midway between early and late, as the port budgets count it
proc mid_latency {pin clock_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {[regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double -strict $early]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

proc mean_latency {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set latency [mid_latency $pin $clock_name]
    if {$latency ne ""} {
      set total [expr {$total + $latency}]
      incr count
    }
  }
  expr {$total / $count}
}

# delay at the root, up to the insertion of the neighbours' trees
# Buffers go between the clock port and the tree's root, so every sink moves by the same amount. They are
# kept out of repair, which would otherwise take them out again as a setup gain.
set target $::env(TREE_INSERTION_TARGET)
foreach clock_name {clk cfg_clk} {
  set net [$block findNet $clock_name]
  set root [lindex [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }] 0]
  set root_pin [get_pins [string map {\\ \\\\} [[$root getInst] getName]]/[[$root getMTerm] getName]]
  lassign [[$root getInst] getLocation] x y
  set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  set tree [mean_latency $clock_name]
  set start [mid_latency $root_pin $clock_name]
  set mean $tree
  set added 0
  # a root buffer adds about 24 ps; no buffer goes in that would take the mean past the target
  set step 24.0
  while {$mean + $step <= $target} {
    set buffer [insert_buffer -buffer_cell $::env(TREE_DELAY_CELL) -net $clock_name -location $location \
      -buffer_name clock_delay_$clock_name -net_name clock_delay_$clock_name]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set now [mid_latency $root_pin $clock_name]
    set step [expr {($now - $start) / [incr added]}]
    set mean [expr {$tree + $now - $start}]
    if {$added >= 40} break
  }
  utl::info FLW 912 [format "%s: tree %.1f ps, %d delay buffers at the root, mean latency %.1f ps at SS" \
    $clock_name $tree $added $mean]
}

report_clock_latency -scenes slow -digits 1
report_checks -path_delay max -scenes slow -format end -group_path_count 1
report_checks -path_delay min -scenes slow -format end -group_path_count 1
report_checks -path_delay min -scenes fast -format end -group_path_count 1
report_tns -digits 1

# setup, then hold at both corners
repair_timing_helper -setup -setup_margin $::env(TREE_SETUP_MARGIN)
repair_timing_helper -hold -hold_margin $::env(TREE_HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
report_checks -path_delay max -scenes slow -format end -group_path_count 3
report_checks -path_delay min -scenes slow -format end -group_path_count 3
report_checks -path_delay min -scenes fast -format end -group_path_count 3
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
