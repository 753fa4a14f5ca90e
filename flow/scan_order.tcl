set block [ord::get_db_block]
set chain_count 16
set report_file $::env(SCAN_ORDER_REPORT)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# slice-placed flops are dont_touch, which also bars new connections
proc connect_pin {iterm net} {
  if {[$iterm getNet] eq $net} return
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $held
}

# scan flops and where they stand
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    set box [$inst getBBox]
    set ::scan_x($inst) [expr {([$box xMin] + [$box xMax]) / 2}]
    set ::scan_y($inst) [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# clock trees from the ports through buffers, inverters and clock gates
foreach clock_name {cfg_clk clk} {
  set root [[$block findBTerm $clock_name] getNet]
  set ::clock_parent($root) ""
  set ::clock_gate($root) ""
  set ::clock_of($root) $clock_name
  set queue [list $root]
  set tree_nets($clock_name) {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend tree_nets($clock_name) $net
    set ::tree_children($net) {}
    set ::tree_direct($net) {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set output NULL
      set next_gate $::clock_gate($net)
      if {[regexp {^SDFH} $master] && $pin eq "CLK"} {
        lappend ::tree_direct($net) $inst
        set ::clock_leaf($inst) $net
        continue
      } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        set next_gate [$inst getName]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
      }
      if {$output eq "NULL" || [info exists ::clock_parent($output)]} continue
      set ::clock_parent($output) $net
      set ::clock_gate($output) $next_gate
      set ::clock_of($output) $clock_name
      lappend ::tree_children($net) $output
      lappend queue $output
    }
  }

  # flops under each net, leaves first
  foreach net [lreverse $tree_nets($clock_name)] {
    set ::tree_under($net) $::tree_direct($net)
    foreach child $::tree_children($net) {
      lappend ::tree_under($net) {*}$::tree_under($child)
    }
  }
}

set config_flops {}
foreach inst $scan_flops {
  if {![info exists ::clock_leaf($inst)]} {
    error "scan order: [$inst getName] has no clock from a clock port"
  }
  set is_config($inst) [expr {$::clock_of($::clock_leaf($inst)) eq "cfg_clk"}]
  if {$is_config($inst)} {
    lappend config_flops $inst
  }
}

# scan flop, port or nothing behind a scan input, through buffers, inverters and the lockup latch
proc scan_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      return [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^DLL} $master]} {
      set net [[$inst findITerm D] getNet]
    } else {
      break
    }
  }
  return {}
}

# chains as stitched by location
set old_pairs {}
set old_nets {}
foreach inst $scan_flops {
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    error "scan order: [$inst getName] has no scan input"
  }
  lappend old_nets [$net getName]
  lassign [scan_source $net] kind source
  if {$kind eq "flop"} {
    lappend old_pairs [list $source $inst]
  } elseif {$kind eq "port" && [regexp {^scan_in\[([0-9]+)\]$} $source -> index]} {
    set head_net($index) $net
  } else {
    error "scan order: the scan input of [$inst getName] comes from no flop or scan_in port"
  }
}
if {[array size head_net] != $chain_count} {
  error "scan order: [array size head_net] chain heads, not $chain_count"
}

# hop classes by the two flops' clock paths
proc hop_class {from to} {
  set a $::clock_leaf($from)
  set b $::clock_leaf($to)
  if {$a eq $b} {
    return leaf
  }
  if {$::clock_of($a) ne $::clock_of($b) || $::clock_gate($a) ne $::clock_gate($b)} {
    return gate
  }
  if {$::clock_parent($a) ne "" && $::clock_parent($a) eq $::clock_parent($b)} {
    return buffer
  }
  return branch
}

proc hop_summary {pairs} {
  set counts {leaf 0 buffer 0 branch 0 gate 0}
  set length 0
  foreach pair $pairs {
    lassign $pair from to
    dict incr counts [hop_class $from $to]
    incr length [expr {abs($::scan_x($from) - $::scan_x($to)) + abs($::scan_y($from) - $::scan_y($to))}]
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  format "%d hops: %d leaf, %d buffer, %d branch, %d gate; %.0f um" [llength $pairs] {*}[dict values $counts] \
    [expr {double($length) / $micron}]
}

# depth-first order, each step to the nearest flop or subtree
proc nearest {flops} {
  set best_index -1
  set best_distance inf
  set index 0
  foreach inst $flops {
    set distance [expr {abs($::scan_x($inst) - $::cursor_x) + abs($::scan_y($inst) - $::cursor_y)}]
    if {$distance < $best_distance} {
      set best_index $index
      set best_distance $distance
    }
    incr index
  }
  list $best_index $best_distance
}

proc leaf_tour {flops} {
  set tour {}
  while {[llength $flops]} {
    set index [lindex [nearest $flops] 0]
    set inst [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend tour $inst
    set ::cursor_x $::scan_x($inst)
    set ::cursor_y $::scan_y($inst)
  }
  return $tour
}

proc tree_order {net} {
  set groups {}
  if {[llength $::tree_direct($net)]} {
    lappend groups [list leaf $::tree_direct($net)]
  }
  foreach child $::tree_children($net) {
    if {[llength $::tree_under($child)]} {
      lappend groups [list tree $child]
    }
  }
  set order {}
  while {[llength $groups]} {
    set best_index 0
    set best_distance inf
    set index 0
    foreach group $groups {
      lassign $group kind item
      set flops [expr {$kind eq "leaf" ? $item : $::tree_under($item)}]
      set distance [lindex [nearest $flops] 1]
      if {$distance < $best_distance} {
        set best_index $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $groups $best_index] kind item
    set groups [lreplace $groups $best_index $best_index]
    if {$kind eq "leaf"} {
      lappend order {*}[leaf_tour $item]
    } else {
      lappend order {*}[tree_order $item]
    }
  }
  return $order
}

set box [[$block findBTerm "scan_in\[0\]"] getBBox]
set ::cursor_x [expr {([$box xMin] + [$box xMax]) / 2}]
set ::cursor_y [expr {([$box yMin] + [$box yMax]) / 2}]
set order [tree_order [[$block findBTerm cfg_clk] getNet]]
lappend order {*}[tree_order [[$block findBTerm clk] getNet]]
if {[llength $order] != [llength $scan_flops]} {
  error "scan order: [llength $order] flops ordered of [llength $scan_flops]"
}

# chains cut as the stitch cuts them, chain 0 with the configuration flops first
set length [expr {int(ceil(double([llength $order]) / $chain_count))}]
if {[llength $config_flops] >= $length} {
  error "scan order: [llength $config_flops] configuration flops do not fit one chain of $length"
}
set chains {}
for {set start 0} {$start < [llength $order]} {incr start $length} {
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
}
if {[llength $chains] != $chain_count} {
  error "scan order: made [llength $chains] chains, not $chain_count"
}

# no chain may end on a synchronizer's first stage, so the last flop that is none moves to the end
set fixed_chains {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  set position $last
  while {$position >= 0} {
    set data_net [[[lindex $chain $position] findITerm D] getNet]
    if {$data_net eq "NULL" || ![llength [$data_net getBTerms]]} break
    incr position -1
  }
  if {$position < 0} {
    error "scan order: a chain of synchronizer first stages only"
  }
  if {$position < $last} {
    set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]
  }
  lappend fixed_chains $chain
}
set chains $fixed_chains

# restitch
set latch [$block findInst scan_lockup_latch]
if {$latch eq "NULL"} {
  error "scan order: no scan_lockup_latch"
}
foreach pin {D CLK} {
  set net [[$latch findITerm $pin] getNet]
  if {$net ne "NULL"} {
    lappend old_nets [$net getName]
  }
}
set scan_report [open $report_file w]
set new_pairs {}
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set previous_net $head_net($index)
  set previous ""
  foreach inst $chain {
    if {$previous ne ""} {
      lappend new_pairs [list $previous $inst]
    }
    if {$previous ne "" && $is_config($previous) && !$is_config($inst)} {
      connect_pin [$latch findITerm D] $previous_net
      connect_pin [$latch findITerm CLK] [[$previous findITerm CLK] getNet]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      set previous_net [[$latch findITerm Q] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block scan_lockup_net]
        [$latch findITerm Q] connect $previous_net
      }
      puts $scan_report "chain $index lockup [$latch getName]"
    }
    connect_pin [$inst findITerm SI] $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_net"]
      connect_pin [$inst findITerm QN] $previous_net
    }
    set previous $inst
    puts $scan_report "chain $index [$inst getName]"
  }

  set buffer [$block findInst scan_out_buffer_$index]
  if {$buffer eq "NULL"} {
    error "scan order: no scan_out_buffer_$index"
  }
  set net [[$buffer findITerm A] getNet]
  if {$net ne "NULL"} {
    lappend old_nets [$net getName]
  }
  connect_pin [$buffer findITerm A] $previous_net
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $chain]
}
close $scan_report

# old scan nets that drive nothing now, and the buffers that only fed them
set removed_nets 0
set removed_buffers 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} break
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    incr removed_nets
    set net NULL
    if {$driver ne "NULL" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      set inst [$driver getInst]
      set net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      incr removed_buffers
    }
  }
}

utl::info FLW 943 [format "scan order: %d chains of %d to %d flops, %d configuration flops and the lockup latch at the head of chain 0" \
  $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [llength $config_flops]]
utl::info FLW 944 "scan order: before, [hop_summary $old_pairs]"
utl::info FLW 945 "scan order: after, [hop_summary $new_pairs]"
utl::info FLW 946 "scan order: $removed_nets nets and $removed_buffers buffers and inverters left without a load removed"
