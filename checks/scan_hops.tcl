# usage: LAYOUT_DEF=def LAYOUT_LEFS="lefs" [MAX_CROSSING=n] openroad -no_init -no_splash -exit checks/scan_hops.tcl
proc fail {what} {
  puts "FAIL scan hops: $what"
  exit 1
}

# inputs
foreach name {LAYOUT_DEF LAYOUT_LEFS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [list {*}$::env(LAYOUT_LEFS) $::env(LAYOUT_DEF)] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "no readable file $file"
  }
}
set bound ""
if {[info exists ::env(MAX_CROSSING)] && [string trim $::env(MAX_CROSSING)] ne ""} {
  set bound [string trim $::env(MAX_CROSSING)]
  if {![string is integer -strict $bound] || $bound < 0} {
    fail "MAX_CROSSING is '$bound', not a count"
  }
}
foreach lef $::env(LAYOUT_LEFS) {
  if {[catch {read_lef $lef} message]} {
    fail "read_lef $lef: $message"
  }
}
if {[catch {read_def $::env(LAYOUT_DEF)} message]} {
  fail "read_def $::env(LAYOUT_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $::env(LAYOUT_DEF)"
}
set micron [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock path of a leaf net: the input net of its driver, the nearest clock gate above it and the clock port
proc clock_path {leaf} {
  if {[info exists ::path($leaf)]} {
    return $::path($leaf)
  }
  set net $leaf
  set parent ""
  set gate ""
  set root ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} break
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set input [[$inst findITerm CLK] getNet]
      if {$gate eq ""} {
        set gate [$inst getName]
      }
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set input [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$depth == 0} {
      set parent $input
    }
    set net $input
  }
  set ::path($leaf) [expr {$root eq "" ? "" : [list $parent $gate $root]}]
}

# chains, traced back from scan_out through buffers, inverters and lockup latches to scan_in
set chains {}
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set head "scan_in\[$index\]"
  set flops {}
  set latches 0
  set seen {}
  while 1 {
    if {$net eq "NULL"} {
      fail "chain $index is open"
    }
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port eq $head} break
    if {$port ne ""} {
      fail "chain $index reaches port $port"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      fail "chain $index: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[dict exists $seen $inst]} {
      fail "chain $index loops at [$inst getName]"
    }
    dict set seen $inst 1
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(DLL|DHL)} $master]} {
      incr latches
      set net [[$inst findITerm D] getNet]
    } else {
      fail "chain $index stops at [$inst getName] ($master)"
    }
  }
  if {![llength $flops]} {
    fail "chain $index holds no scan flop"
  }
  lappend chains [lreverse $flops]
}
if {![llength $chains]} {
  fail "no scan_out port in $::env(LAYOUT_DEF)"
}

# every scan flop on exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set on_chains [llength [lsort -unique [concat {*}$chains]]]
if {$on_chains != [llength [concat {*}$chains]]} {
  fail "a scan flop sits on two chains or twice on one"
}
if {$on_chains != $scan_flops} {
  fail "[expr {$scan_flops - $on_chains}] of $scan_flops scan flops are on no chain"
}

# clock path of every flop
foreach inst [concat {*}$chains] {
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [clock_path $clock_net] eq ""} {
    fail "[$inst getName] has no clock path from a clock port"
  }
  set leaf($inst) $clock_net
  set box [$inst getBBox]
  set x($inst) [expr {([$box xMin] + [$box xMax]) / 2}]
  set y($inst) [expr {([$box yMin] + [$box yMax]) / 2}]
}

# hop classes
set totals {leaf 0 buffer 0 branch 0 gate 0}
set clock_changes 0
set length 0
set index 0
foreach chain $chains {
  set counts {leaf 0 buffer 0 branch 0 gate 0}
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    set a $leaf($from)
    set b $leaf($to)
    lassign [clock_path $a] parent_a gate_a root_a
    lassign [clock_path $b] parent_b gate_b root_b
    if {$a eq $b} {
      set class leaf
    } elseif {$root_a ne $root_b} {
      set class gate
      incr clock_changes
    } elseif {$gate_a ne $gate_b} {
      set class gate
    } elseif {$parent_a ne "" && $parent_a eq $parent_b} {
      set class buffer
    } else {
      set class branch
    }
    dict incr counts $class
    dict incr totals $class
    incr length [expr {abs($x($from) - $x($to)) + abs($y($from) - $y($to))}]
  }
  puts [format "chain %2d: %5d flops, hops %5d leaf %4d buffer %4d branch %4d gate" $index [llength $chain] \
    {*}[dict values $counts]]
  incr index
}

set hops [tcl::mathop::+ {*}[dict values $totals]]
set crossing [expr {[dict get $totals branch] + [dict get $totals gate]}]
puts "hops between the two clocks, through a lockup latch, counted as gate: $clock_changes"
puts "FIGURE scan_hops $hops"
dict for {class count} $totals {
  puts "FIGURE scan_hops_$class $count"
}
puts "FIGURE scan_hops_crossing $crossing"
puts [format "FIGURE scan_hop_length_um %.1f" [expr {double($length) / $micron}]]

set summary "$hops hops in [llength $chains] chains of $scan_flops scan flops, $crossing cross a clock gate or an upper branch"
if {$bound ne "" && $crossing > $bound} {
  fail "$summary, more than $bound"
}
if {$bound ne ""} {
  append summary ", at most $bound"
}
puts "PASS scan hops: $summary"
exit 0
