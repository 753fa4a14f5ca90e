set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# spare flops held again, now that they hang on the tree
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+\.flop$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# chains stitched again by clock branch, now that the tree exists
source [file join [file dirname [info script]] scan_order.tcl]

proc output_of {object} {
  foreach iterm [$object getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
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

proc pin_of {inst_name term_name} {
  get_pins [string map {\\ \\\\} $inst_name]/$term_name
}

# buffers of the register tree, reached from the clock port through buffers alone
proc tree_buffers {clock_name} {
  set block [ord::get_db_block]
  set buffers {}
  set queue [list [$block findNet $clock_name]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      lappend buffers [$iterm getInst]
      lappend queue [[output_of [$iterm getInst]] getNet]
    }
  }
  return $buffers
}

# macro clock gates onto the register tree
# Each macro clock pin is driven by its own clock gate, which is moved beside the pin, sized up to
# TREE_MACRO_GATE, and fed from the input net of the nearest tree buffer whose input arrives within
# TREE_MACRO_WINDOW of its aim: the registers' mean, less TREE_MACRO_LEAD, less the gate's own stage as
# measured at this pin. The lead is there because the SRAMs' inputs need 50 ps of hold at every corner, and
# 872 hold buffers sat on their pins with the macros clocked after the registers; their inputs have 69 ps of
# setup to spare at SS, and their read paths gain. The pin loads 25 fF, as much as a leaf net: an ICGx2 takes
# about 82 ps into it at SS, an ICGx2 with a BUFx12f at the pin 51 ps, and an ICGx8DC alone 35 ps, which
# leaves the feed within reach of the pin. A feed net takes the gates of one macro at most, since three
# SRAMs on one net made that branch 20 ps later.
proc nearest_feed {feeds x y goal used_feeds fed inst_name} {
  set chosen NULL
  set chosen_error inf
  set chosen_distance inf
  set reach [expr {$::env(TREE_MACRO_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  dict for {buffer input} $feeds {
    if {$input eq ""} continue
    set feed [[$buffer findITerm A] getNet]
    if {[$feed getName] in $used_feeds && ![dict exists $fed $inst_name [$feed getName]]} continue
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance > $reach && $chosen ne "NULL"} continue
    set miss [expr {$goal eq "" ? 0 : max(0.0, abs($input - $goal) - $::env(TREE_MACRO_WINDOW))}]
    set error [expr {$distance + ($miss > 0 ? $reach + 2 * $miss * [[ord::get_db_block] getDbUnitsPerMicron] : 0)}]
    if {$error < $chosen_error} {
      set chosen $buffer
      set chosen_error $error
      set chosen_distance $distance
    }
  }
  list $chosen $chosen_distance
}

set feeds {}
set used_feeds {}
set fed {}
foreach pin $::tree_macro_pins {
  lassign $pin inst_name term_name clock_name gate_name
  if {![dict exists $feeds $clock_name]} {
    set latencies [lmap register [all_registers -clock $clock_name -clock_pins] { mid_latency $register $clock_name }]
    set latencies [lsearch -all -inline -not -exact $latencies {}]
    dict set register_mean $clock_name [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set feeds $clock_name {}
    foreach buffer [tree_buffers $clock_name] {
      dict set feeds $clock_name $buffer [mid_latency [pin_of [$buffer getName] A] $clock_name]
    }
  }
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # gate at the pin, on the nearest feed for a first measure of its stage
  set gate [$block findInst $gate_name]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  replace_cell [get_cells [string map {\\ \\\\} $gate_name]] $::env(TREE_MACRO_GATE)
  set gate_clock [$gate findITerm CLK]
  lassign [nearest_feed [dict get $feeds $clock_name] $x $y {} $used_feeds $fed $inst_name] chosen
  $gate_clock connect [[$chosen findITerm A] getNet]
  estimate_parasitics -placement
  set stage [expr {[mid_latency [pin_of $inst_name $term_name] $clock_name] - [mid_latency [pin_of $gate_name CLK] $clock_name]}]

  # the feed that gives the pin its lead
  set goal [expr {[dict get $register_mean $clock_name] - $::env(TREE_MACRO_LEAD) - $stage}]
  lassign [nearest_feed [dict get $feeds $clock_name] $x $y $goal $used_feeds $fed $inst_name] chosen distance
  set feed [[$chosen findITerm A] getNet]
  $gate_clock disconnect
  $gate_clock connect $feed
  lappend used_feeds [$feed getName]
  dict set fed $inst_name [$feed getName] 1
  estimate_parasitics -placement
  utl::info FLW 911 [format "%s/%s gated by %s, clocked from %s, %.1f um away: gate %.1f ps, pin %.1f ps, registers' mean %.1f ps" \
    $inst_name $term_name $gate_name [$feed getName] [expr {$distance / double($micron)}] $stage \
    [mid_latency [pin_of $inst_name $term_name] $clock_name] [dict get $register_mean $clock_name]]
}

# register and macro clock pins of a clock
proc clock_sinks {clock_name} {
  set sinks [all_registers -clock $clock_name -clock_pins]
  foreach pin $::tree_macro_pins {
    lassign $pin inst_name term_name pin_clock
    if {$pin_clock eq $clock_name} {
      lappend sinks [get_pins [string map {\\ \\\\} $inst_name]/$term_name]
    }
  }
  return $sinks
}

proc root_latency {} {
  estimate_parasitics -placement
  mid_latency $::root_pin $::clock_name
}

# delay at the root, up to the insertion of the neighbours' trees
# Buffers go between the clock port and the tree's root, so every sink moves by the same amount. They are
# kept out of repair, which would otherwise take them out again as a setup gain. The latest sink by this
# estimate must stay within TREE_LATEST_TARGET: the default delay cell goes in while it fits, and the
# last buffer is then tried as each buffer cell that may be used, so the last step can be a few ps.
# cfg_clk is aimed at the mean of clk instead, because the settings cross from its registers to the
# core's, and any difference of the two trees there is made up with hold buffers.
set candidates {}
foreach cell [get_lib_cells */BUF*] {
  set name [get_name $cell]
  if {[lsearch -exact $candidates $name] >= 0} continue
  if {[llength [lmap pattern $::env(DONT_USE_CELLS) { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
  lappend candidates $name
}

foreach ::clock_name {clk cfg_clk} {
  set clock_name $::clock_name
  set net [$block findNet $clock_name]
  set root [lindex [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }] 0]
  set ::root_pin [get_pins [string map {\\ \\\\} [[$root getInst] getName]]/[[$root getMTerm] getName]]
  lassign [[$root getInst] getLocation] x y
  set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]

  set latencies {}
  foreach pin [clock_sinks $clock_name] {
    set latency [mid_latency $pin $clock_name]
    if {$latency ne ""} { dict set latencies [get_full_name $pin] $latency }
  }
  set latest_sink [lindex [lsort -real -stride 2 -index 1 -decreasing $latencies] 0]
  set tree_latest [dict get $latencies $latest_sink]
  set tree_mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  if {$clock_name eq "clk"} {
    set reference $tree_latest
    set target $::env(TREE_LATEST_TARGET)
  } else {
    set reference $tree_mean
    set target [expr {min($clk_mean, $::env(TREE_LATEST_TARGET) - $tree_latest + $tree_mean)}]
  }
  set start [mid_latency $::root_pin $clock_name]
  set shift 0.0
  set step 25.0
  set cells {}
  while {$reference + $shift + $step <= $target && [llength $cells] < 40} {
    set buffer [insert_buffer -buffer_cell $::env(TREE_DELAY_CELL) -net $clock_name -location $location \
      -buffer_name clock_delay_$clock_name -net_name clock_delay_$clock_name]
    set_dont_touch $buffer
    lappend cells $::env(TREE_DELAY_CELL)
    set now [expr {[root_latency] - $start}]
    set step [expr {$now - $shift}]
    set shift $now
  }

  # last step: the last buffer becomes the cell with the largest step that fits
  if {[llength $cells]} {
    set best [lindex $cells end]
    set best_shift $shift
    unset_dont_touch $buffer
    foreach cell $candidates {
      replace_cell $buffer $cell
      set now [expr {[root_latency] - $start}]
      if {$reference + $now <= $target && $now > $best_shift} {
        set best $cell
        set best_shift $now
      }
    }
    replace_cell $buffer $best
    set_dont_touch $buffer
    lset cells end $best
    set shift [expr {[root_latency] - $start}]
  }
  utl::info FLW 912 [format "%s: tree mean %.1f ps, latest %.1f ps (%s); root delay %.1f ps in %d buffers (%s); mean %.1f ps, latest %.1f ps at SS" \
    $clock_name $tree_mean $tree_latest $latest_sink $shift [llength $cells] [join $cells " "] \
    [expr {$tree_mean + $shift}] [expr {$tree_latest + $shift}]]
  if {$clock_name eq "clk"} {
    set clk_mean [expr {$tree_mean + $shift}]
  }
}
estimate_parasitics -placement

report_clock_latency -scenes slow -digits 1
report_checks -path_delay max -scenes slow -format end -group_path_count 1
report_checks -path_delay min -scenes slow -format end -group_path_count 1
report_checks -path_delay min -scenes fast -format end -group_path_count 1
report_tns -digits 1

# Setup, then hold at both corners. Where hold buffers take setup slack back, the hold repair sizes cells
# without a change of threshold: sizing all cells together with threshold swaps made 16,000 cells SLVT.
repair_timing_helper -setup -setup_margin $::env(TREE_SETUP_MARGIN)
repair_timing_helper -hold -hold_margin $::env(TREE_HOLD_MARGIN) -skip_vt_swap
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
