set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set stripe_width [expr {20.0 * [$block getDbUnitsPerMicron]}]
set report_file $::env(SCAN_CHAIN_REPORT)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port that reaches a flop, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# serpentine order over vertical stripes, west to east
proc stripe_order {insts stripe_width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr {int($x / $stripe_width)}]
    set along [expr {$stripe % 2 ? -$y : $y}]
    lappend keyed [list $stripe $along $x $inst]
  }
  set sorted [lsort -integer -index 2 $keyed]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted { lindex $item 3 }]
}

# scan flops by clock domain
set config_flops {}
set core_flops {}
set synchronizer_heads {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    cfg_clk { lappend config_flops $inst }
    clk { lappend core_flops $inst }
    default { error "scan: [$inst getName] has no clock from a clock port" }
  }
  set data_net [[$inst findITerm D] getNet]
  if {$data_net ne "NULL" && [llength [$data_net getBTerms]]} {
    lappend synchronizer_heads [$inst getName]
  }
}

set config_flops [stripe_order $config_flops $stripe_width]
set core_flops [stripe_order $core_flops $stripe_width]
set total [expr {[llength $config_flops] + [llength $core_flops]}]
set length [expr {int(ceil(double($total) / $chain_count))}]
if {[llength $config_flops] >= $length} {
  error "scan: [llength $config_flops] configuration flops do not fit one chain of $length"
}

# chain 0 takes the configuration flops, then core flops behind a lockup latch
set chains [list $config_flops]
set first_core [expr {$length - [llength $config_flops]}]
lset chains 0 [concat $config_flops [lrange $core_flops 0 [expr {$first_core - 1}]]]
for {set start $first_core} {$start < [llength $core_flops]} {incr start $length} {
  lappend chains [lrange $core_flops $start [expr {$start + $length - 1}]]
}
if {[llength $chains] != $chain_count} {
  error "scan: made [llength $chains] chains, not $chain_count"
}

# no chain may end on a synchronizer's first stage
set fixed_chains {}
foreach chain $chains {
  if {[[lindex $chain end] getName] in $synchronizer_heads} {
    set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
  }
  lappend fixed_chains $chain
}
set chains $fixed_chains

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set scan_report [open $report_file w]

for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set previous_net [net_of_port $block "scan_in\[$index\]"]
  set previous_inst ""
  foreach inst $chain {
    set is_core [expr {[lsearch -exact $config_flops $inst] < 0}]
    if {$index == 0 && $is_core && $previous_inst ne "" && [lsearch -exact $config_flops $previous_inst] >= 0} {
      # launch on cfg_clk, capture on clk: hold the bit for half a cycle
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_latch"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_net"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      puts $scan_report "chain $index lockup [$latch getName]"
    }
    # slice-placed flops are dont_touch against resizing, which also bars new connections
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [$inst findITerm SI] connect $previous_net
    $inst setDoNotTouch $held
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_net"]
      [$inst findITerm QN] connect $previous_net
    }
    set previous_inst $inst
    puts $scan_report "chain $index [$inst getName]"
  }

  # the RTL ties scan_out low: replace the tie with a port buffer from the chain tail
  set out_net [net_of_port $block "scan_out\[$index\]"]
  set tie [driver_of $out_net]
  if {$tie ne "NULL"} {
    set tie_inst [$tie getInst]
    $tie disconnect
    if {[llength [$tie_inst getITerms]] > 0 && [regexp {^TIE} [[$tie_inst getMaster] getName]]} {
      set still_used 0
      foreach iterm [$tie_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set still_used 1
        }
      }
      if {!$still_used} {
        odb::dbInst_destroy $tie_inst
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$previous_inst getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $index has [llength $chain] flops"
}
close $scan_report
