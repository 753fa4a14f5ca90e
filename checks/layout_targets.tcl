# usage: openroad -exit checks/layout_targets.tcl, with LAYOUT_DEF, LAYOUT_LEFS, SCAN_CHAIN_REPORT, SLICE_SITES,
# FLOW_CONFIG, PIN_REFERENCE, START_UTILIZATION_MAX and CHECKS (a list of: outline macros pins reference
# layers slvt chains slices) in the environment
set failures 0

proc fail {what} {
  incr ::failures
  puts "FAIL $what"
}

proc pass {what} {
  puts "PASS $what"
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

foreach name {LAYOUT_DEF LAYOUT_LEFS CHECKS} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach side {xMin yMin xMax yMax} {
  set die_$side [expr {double([$die $side]) / $micron}]
  set core_$side [expr {double([$core $side]) / $micron}]
}
set core_width [expr {$core_xMax - $core_xMin}]
set core_height [expr {$core_yMax - $core_yMin}]

proc is_physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP|FILLERxp)} [$master getName]
}

# outline: 1.5:1 wide, and the starting utilization recorded by the floorplan
if {"outline" in $::env(CHECKS)} {
  set ratio [expr {$core_width / $core_height}]
  figure core_width_um [format %.3f $core_width]
  figure core_height_um [format %.3f $core_height]
  figure core_aspect [format %.4f $ratio]
  if {abs($ratio - 1.5) <= 0.015} {
    pass "outline: core $core_width x $core_height um, aspect [format %.3f $ratio]"
  } else {
    fail "outline: aspect [format %.3f $ratio], not 1.5"
  }
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![is_physical $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]
  figure utilization_pct [format %.2f $utilization]
  if {[info exists ::env(START_UTILIZATION_LOG)]} {
    set log [open $::env(START_UTILIZATION_LOG)]
    set text [read $log]
    close $log
    if {![info exists ::env(START_UTILIZATION_MAX)]} {
      fail "outline: START_UTILIZATION_MAX is not set"
    } elseif {[regexp {utilization ([0-9.]+)%} $text -> start]} {
      figure start_utilization_pct $start
      if {$start <= $::env(START_UTILIZATION_MAX)} {
        pass "outline: starting utilization $start%, at most $::env(START_UTILIZATION_MAX)%"
      } else {
        fail "outline: starting utilization $start%, above $::env(START_UTILIZATION_MAX)%"
      }
    } else {
      fail "outline: no starting utilization in $::env(START_UTILIZATION_LOG)"
    }
  }
}

# macros: all 14, inside the core, allowed orientations, nothing inside their halos
if {"macros" in $::env(CHECKS)} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 14} {
    pass "macros: 14 placed"
  } else {
    fail "macros: [llength $macros] found, not 14"
  }
  set halo [expr {int(1.0 * $micron)}]
  foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY MX R180}} {
      fail "macros: $name in orientation $orientation"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macros: $name outside the core"
    }
    set keep_left [expr {[$box xMin] - $halo}]
    set keep_bottom [expr {[$box yMin] - $halo}]
    set keep_right [expr {[$box xMax] + $halo}]
    set keep_top [expr {[$box yMax] + $halo}]
    set intruders 0
    foreach other [$block getInsts] {
      set master [$other getMaster]
      if {[$master isBlock] || [is_physical $master]} continue
      set other_box [$other getBBox]
      if {[$other_box xMax] > $keep_left && [$other_box xMin] < $keep_right && [$other_box yMax] > $keep_bottom && [$other_box yMin] < $keep_top} {
        incr intruders
      }
    }
    if {$intruders} {
      fail "macros: $intruders cells inside the 1 um keep-out of $name"
    }
  }
  pass "macros: orientation, containment and keep-outs checked"
}

# pins: sides and the display pipe's order on the east edge
proc pin_side {bterm} {
  global die micron
  set box [$bterm getBBox]
  set tolerance [expr {int(0.5 * $micron)}]
  if {[$box xMin] - [$die xMin] <= $tolerance} { return west }
  if {[$die xMax] - [$box xMax] <= $tolerance} { return east }
  if {[$die yMax] - [$box yMax] <= $tolerance} { return north }
  if {[$die yMin] - [$box yMin] >= -$tolerance} { return south }
  return inside
}

proc stream_order {prefix} {
  set names {}
  foreach field {tdata tvalid tready tlast tuser} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match "${prefix}${field}*" [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

if {"pins" in $::env(CHECKS)} {
  set sides {
    isp_* west pass_* east virt_* east comp_* east mask_* north axil_* north cfg_clk north cfg_rst_n north
    clk south rst_n south scan_* south
  }
  set half [expr {($die_xMin + $die_xMax) / 2.0 * $micron}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    set side [pin_side $bterm]
    if {$expected eq ""} {
      fail "pins: $name has no stated side"
    } elseif {$side ne $expected} {
      fail "pins: $name on the $side edge, not $expected"
    }
    set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2.0}]
    if {[string match mask_* $name] && $x < $half} {
      fail "pins: $name in the west half of the north edge"
    }
    if {[string match axil_* $name] && $x > $half} {
      fail "pins: $name in the east half of the north edge"
    }
  }
  set expected_order [concat [stream_order pass_] [stream_order virt_] [stream_order comp_]]
  set east {}
  foreach name $expected_order {
    set bterm [$block findBTerm $name]
    lappend east [list $name [[$bterm getBBox] yMin]]
  }
  set placed_order [lmap item [lsort -integer -decreasing -index 1 $east] { lindex $item 0 }]
  if {$placed_order eq $expected_order} {
    pass "pins: [llength $expected_order] east pins in the display pipe's order, north to south"
  } else {
    set index 0
    while {[lindex $placed_order $index] eq [lindex $expected_order $index]} {
      incr index
    }
    fail "pins: east order breaks at [lindex $placed_order $index], expected [lindex $expected_order $index]"
  }
}

# reference: the die and every signal pin's layer and shape as in the table of a released layout
if {"reference" in $::env(CHECKS)} {
  if {![info exists ::env(PIN_REFERENCE)]} {
    fail "reference: PIN_REFERENCE is not set"
  } else {
    set file [open $::env(PIN_REFERENCE)]
    set expected [lsearch -all -inline -not -regexp [split [string trim [read $file]] \n] {^#}]
    close $file
    set placed {}
    lappend placed [join [list die - [format %.3f $die_xMin] [format %.3f $die_yMin] \
      [format %.3f $die_xMax] [format %.3f $die_yMax]] \t]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend placed [join [list [$bterm getName] [[$box getTechLayer] getName] \
            [format %.3f [expr {double([$box xMin]) / $micron}]] [format %.3f [expr {double([$box yMin]) / $micron}]] \
            [format %.3f [expr {double([$box xMax]) / $micron}]] [format %.3f [expr {double([$box yMax]) / $micron}]]] \t]
        }
      }
    }
    set placed [lsort $placed]
    set missing 0
    foreach line $expected {
      if {[lsearch -exact -sorted $placed $line] < 0} {
        if {$missing < 5} {
          puts "reference: not in the layout: [string map {\t { }} $line]"
        }
        incr missing
      }
    }
    set extra 0
    set expected_sorted [lsort $expected]
    foreach line $placed {
      if {[lsearch -exact -sorted $expected_sorted $line] < 0} {
        if {$extra < 5} {
          puts "reference: not in the table: [string map {\t { }} $line]"
        }
        incr extra
      }
    }
    figure reference_shapes [expr {[llength $expected] - 1}]
    figure reference_differences [expr {$missing + $extra}]
    if {[llength $expected] < 2} {
      fail "reference: no pins in $::env(PIN_REFERENCE)"
    } elseif {$missing + $extra == 0} {
      pass "reference: die and [expr {[llength $expected] - 1}] pin shapes as in $::env(PIN_REFERENCE)"
    } else {
      fail "reference: $missing shapes of the table missing and $extra not in it"
    }
  }
}


# routing layers: no pin or signal wire above M7, and the flow's setting
if {"layers" in $::env(CHECKS)} {
  set top_routing 7
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {![regexp {^M([0-9])$} $layer -> level] || $level > $top_routing} {
          fail "layers: pin [$bterm getName] on $layer"
        }
      }
    }
  }
  # signal wires, read from the DEF's NETS section, since the database gives no shapes of a wire to Tcl
  set def [open $::env(LAYOUT_DEF)]
  set in_nets 0
  set net ""
  set high 0
  while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$in_nets} {
      regexp {^\s*- (\S+)} $line -> net
      foreach {-> layer level} [regexp -all -inline {(?:ROUTED|NEW) (M([0-9]+))} $line] {
        if {$level > $top_routing} {
          fail "layers: net $net routed on $layer"
          incr high
        }
      }
    }
  }
  close $def
  if {!$in_nets} {
    fail "layers: no NETS section in $::env(LAYOUT_DEF)"
  } elseif {!$high} {
    pass "layers: no signal wire above M$top_routing"
  }
  if {[info exists ::env(FLOW_CONFIG)]} {
    set config [open $::env(FLOW_CONFIG)]
    set text [read $config]
    close $config
    if {[regexp -line {MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> layer] && $layer eq "M7"} {
      pass "layers: the flow routes signals up to M7"
    } else {
      fail "layers: MAX_ROUTING_LAYER is not M7 in $::env(FLOW_CONFIG)"
    }
  }
}

# threshold voltage mix: SLVT at most 28% of standard cells
if {"slvt" in $::env(CHECKS)} {
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$total == 0} {
    fail "slvt: no standard cells"
  } else {
    set share [expr {100.0 * $slvt / $total}]
    figure slvt_share_pct [format %.2f $share]
    if {$share <= 28.0} {
      pass "slvt: $slvt of $total cells, [format %.2f $share]%"
    } else {
      fail "slvt: $slvt of $total cells, [format %.2f $share]%, above 28%"
    }
  }
}

# scan chains: 16, balanced within 5%, none ending on a synchronizer's first stage
if {"chains" in $::env(CHECKS)} {
  if {![info exists ::env(SCAN_CHAIN_REPORT)] || ![file readable $::env(SCAN_CHAIN_REPORT)]} {
    fail "chains: no chain report"
  } else {
    set report [open $::env(SCAN_CHAIN_REPORT)]
    set lengths {}
    set tails {}
    while {[gets $report line] >= 0} {
      if {[regexp {^chain ([0-9]+) lockup } $line]} continue
      if {![regexp {^chain ([0-9]+) (\S+)$} $line -> chain name]} {
        fail "chains: unread line '$line'"
        continue
      }
      dict incr lengths $chain
      dict set tails $chain $name
    }
    close $report
    set counts [dict values $lengths]
    if {[dict size $lengths] != 16} {
      fail "chains: [dict size $lengths] chains, not 16"
    } else {
      set longest [tcl::mathfunc::max {*}$counts]
      set shortest [tcl::mathfunc::min {*}$counts]
      figure scan_chain_spread_pct [format %.2f [expr {100.0 * ($longest - $shortest) / $longest}]]
      if {$longest - $shortest <= 0.05 * $longest} {
        pass "chains: 16 chains of $shortest to $longest flops"
      } else {
        fail "chains: lengths $shortest to $longest differ by more than 5%"
      }
    }
    dict for {chain name} $tails {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "chains: chain $chain tail $name is not in the layout"
        continue
      }
      set data_net [[$inst findITerm D] getNet]
      if {$data_net ne "NULL" && [llength [$data_net getBTerms]]} {
        fail "chains: chain $chain ends on synchronizer stage $name"
      }
    }
  }
}

# slice placement: every scripted register still on its scripted site
if {"slices" in $::env(CHECKS)} {
  if {![info exists ::env(SLICE_SITES)] || ![file readable $::env(SLICE_SITES)]} {
    fail "slices: no site list"
  } else {
    set sites [open $::env(SLICE_SITES)]
    set checked 0
    set moved 0
    while {[gets $sites line] >= 0} {
      if {![regexp {^(\S+) (-?[0-9]+) (-?[0-9]+) (\S+)$} $line -> name x y orientation]} {
        fail "slices: unread line '$line'"
        continue
      }
      incr checked
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "slices: $name is missing"
        incr moved
        continue
      }
      lassign [$inst getLocation] placed_x placed_y
      if {$placed_x != $x || $placed_y != $y || [$inst getOrient] ne $orientation} {
        incr moved
        if {$moved <= 10} {
          fail "slices: $name at ($placed_x $placed_y) [$inst getOrient], scripted ($x $y) $orientation"
        }
      }
    }
    close $sites
    figure slice_registers $checked
    figure slice_registers_moved $moved
    if {$checked == 0} {
      fail "slices: the site list is empty"
    } elseif {$moved == 0} {
      pass "slices: $checked scripted registers on their sites"
    } else {
      fail "slices: $moved of $checked scripted registers off their sites"
    }
  }
}

if {$failures} {
  puts "LAYOUT TARGETS FAIL ($failures)"
  exit 1
}
puts "LAYOUT TARGETS PASS"
