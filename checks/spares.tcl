# usage: SPARE_STAGE=synth|layout LAYOUT_LEFS="lefs" GROUPS_EXPECTED=n REVISION_VALUE=0x02, with NETLIST=v
#   after synthesis, or LAYOUT_DEF=def SPARE_SITES=table SCAN_CHAIN_REPORT=report after layout:
#   openroad -no_init -no_splash -threads 1 -exit checks/spares.tcl
# The group count is a number given from outside (the make target counts the groups in the RTL), not the
# groups found in the netlist, so that a group removed in whole by synthesis is still seen as missing.
set kit {
  tie_low TIELOx1_ASAP7_75t_L inv_0 INVx2_ASAP7_75t_L inv_1 INVx2_ASAP7_75t_L buf_0 BUFx2_ASAP7_75t_L
  buf_strong BUFx8_ASAP7_75t_L nand2_0 NAND2x1_ASAP7_75t_L nand2_1 NAND2x1_ASAP7_75t_L nor2_0 NOR2x1_ASAP7_75t_L
  nor2_1 NOR2x1_ASAP7_75t_L and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L flop DFFHQNx1_ASAP7_75t_L
}
set reach_um 20.0
set shown 10

proc abort {what} {
  puts "FAIL spares setup: $what"
  puts "SPARES FAIL (check not run)"
  exit 1
}

proc fault {kind what} {
  dict incr ::failures $kind
  if {[dict get $::failures $kind] <= $::shown} {
    puts "FAIL spares $kind: $what"
  }
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

# inputs
if {![info exists ::env(SPARE_STAGE)] || $::env(SPARE_STAGE) ni {synth layout}} {
  abort "SPARE_STAGE is not synth or layout"
}
set stage $::env(SPARE_STAGE)
set inputs [dict get {synth {NETLIST} layout {LAYOUT_DEF SPARE_SITES SCAN_CHAIN_REPORT}} $stage]
foreach name [list LAYOUT_LEFS GROUPS_EXPECTED REVISION_VALUE {*}$inputs] {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    abort "$name is not set"
  }
}
set groups_expected [string trim $::env(GROUPS_EXPECTED)]
if {![string is integer -strict $groups_expected] || $groups_expected < 1} {
  abort "GROUPS_EXPECTED is '$groups_expected', not a positive count"
}
set revision_expected [string trim $::env(REVISION_VALUE)]
if {![regexp {^(0x)?([0-9A-Fa-f]{1,2})$} $revision_expected -> - digits]} {
  abort "REVISION_VALUE is '$revision_expected', not a byte in hex"
}
scan $digits %x revision_expected
foreach file [list {*}$::env(LAYOUT_LEFS) {*}[lmap name $inputs { set ::env($name) }]] {
  if {![file isfile $file] || ![file readable $file]} {
    abort "no readable file $file"
  }
}

# design
foreach lef $::env(LAYOUT_LEFS) {
  if {[catch {read_lef $lef} message]} {
    abort "read_lef $lef: $message"
  }
}
if {$stage eq "synth"} {
  # no liberty is read, so every master would warn of it
  suppress_message ORD 2011
  if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design hoc} message]} {
    abort "netlist $::env(NETLIST): $message"
  }
} elseif {[catch {read_def $::env(LAYOUT_DEF)} message]} {
  abort "read_def $::env(LAYOUT_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  abort "no design read"
}
set micron [$block getDbUnitsPerMicron]
set kinds {groups cells masters ties outputs flop clock revision}
if {$stage eq "layout"} {
  lappend kinds sites status reach pairs chains
}
set failures {}
foreach kind $kinds {
  dict set failures $kind 0
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

# loads of the net on an output pin: other pins and ports, none when the pin has no net
proc loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}
}

# clock source of a net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# groups by name: spare_CC_RR.cell
set groups {}
set spare_cells 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^regs[./]metal_id[./]bit([0-7])_(high|low)$} $name -> bit side]} {
    set revision($bit,$side) $inst
    continue
  }
  if {![string match spare_* $name]} continue
  incr spare_cells
  if {[regexp {^(spare_[0-9]+_[0-9]+)[./]([A-Za-z0-9_]+)$} $name -> group cell]} {
    dict set groups $group $cell $inst
  } else {
    fault cells "$name is not named as a cell of a group"
  }
}
figure groups [dict size $groups]
figure spare_cells $spare_cells
if {[dict size $groups] != $groups_expected} {
  fault groups "[dict size $groups] groups found, $groups_expected expected"
}

# every group: its 15 cells, their masters, the own tie on every input, open outputs, the flop on clk
set complete {}
dict for {group cells} $groups {
  set whole 1
  dict for {cell master} $kit {
    if {![dict exists $cells $cell]} {
      fault cells "$group.$cell is missing"
      set whole 0
      continue
    }
    set placed [[[dict get $cells $cell] getMaster] getName]
    if {$placed eq $master} continue
    set whole 0
    if {$cell eq "flop" && [regexp {^SDF} $placed]} {
      fault flop "$group.flop is the scan flop $placed"
    } else {
      fault masters "$group.$cell is $placed, not $master"
    }
  }
  dict for {cell inst} $cells {
    if {![dict exists $kit $cell]} {
      fault cells "$group.$cell ([[$inst getMaster] getName]) is not a cell of the group"
    }
  }
  if {$whole} {
    lappend complete $group
  }

  set tie_net NULL
  if {[dict exists $cells tie_low]} {
    set tie [dict get $cells tie_low]
    set tie_net [[lindex [signal_iterms $tie OUTPUT] 0] getNet]
    if {$tie_net eq "NULL"} {
      fault ties "$group.tie_low drives no net"
    } else {
      foreach iterm [$tie_net getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {![string match $group.* $name] && ![string match $group/* $name]} {
          fault ties "$group.tie_low also drives $name [[$iterm getMTerm] getName]"
        }
      }
      foreach bterm [$tie_net getBTerms] {
        fault ties "$group.tie_low also drives port [$bterm getName]"
      }
    }
  }
  dict for {cell inst} $cells {
    if {$cell eq "tie_low"} continue
    foreach iterm [signal_iterms $inst INPUT] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      if {$tie_net ne "NULL" && [$iterm getNet] eq $tie_net} continue
      set net [$iterm getNet]
      set on [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
      if {$cell eq "flop" && $pin eq "D"} {
        fault flop "$group.flop D on $on, not the group's tie"
      } else {
        fault ties "$group.$cell $pin on $on, not the group's tie"
      }
    }
    foreach iterm [signal_iterms $inst OUTPUT] {
      set count [loads $iterm]
      if {$count} {
        fault outputs "$group.$cell [[$iterm getMTerm] getName] drives $count loads on [[$iterm getNet] getName]"
      }
    }
  }
  if {[dict exists $cells flop]} {
    set clock_pin [[dict get $cells flop] findITerm CLK]
    set root [expr {$clock_pin eq "NULL" ? "" : [clock_root [$clock_pin getNet]]}]
    if {$root ne "clk"} {
      fault clock "$group.flop CLK is not on the clk tree"
    }
  }
}
figure groups_complete [llength $complete]

# revision field: one tie of each pair drives the bit, the other is open
set pairs 0
set value 0
set known 1
for {set bit 0} {$bit < 8} {incr bit} {
  set found {}
  foreach {side master} {high TIEHIx1_ASAP7_75t_L low TIELOx1_ASAP7_75t_L} {
    if {![info exists revision($bit,$side)]} {
      fault revision "regs.metal_id.bit${bit}_$side is missing"
      continue
    }
    set inst $revision($bit,$side)
    if {[[$inst getMaster] getName] ne $master} {
      fault revision "regs.metal_id.bit${bit}_$side is [[$inst getMaster] getName], not $master"
    } else {
      dict set found $side $inst
    }
  }
  if {[dict size $found] != 2} {
    set known 0
    continue
  }
  set high [expr {[loads [lindex [signal_iterms [dict get $found high] OUTPUT] 0]] > 0}]
  set low [expr {[loads [lindex [signal_iterms [dict get $found low] OUTPUT] 0]] > 0}]
  if {$high && $low} {
    fault revision "bit $bit: both ties of the pair drive loads"
    set known 0
  } elseif {!$high && !$low} {
    fault revision "bit $bit: neither tie of the pair drives a load"
    set known 0
  } else {
    incr pairs
    set value [expr {$value | ($high << $bit)}]
    if {$high != (($revision_expected >> $bit) & 1)} {
      fault revision "bit $bit reads $high, not [expr {!$high}] as in [format 0x%02X $revision_expected]"
    }
  }
  set pair($bit) [dict values $found]
}
figure revision_pairs $pairs
if {$known} {
  figure revision_value [format 0x%02X $value]
}

if {$stage eq "layout"} {
  # sites: every line of the table, and a line for every group cell
  set handle [open $::env(SPARE_SITES)]
  set listed {}
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+) (-?[0-9]+) (-?[0-9]+) (\S+)$} $line -> name x y orientation]} {
      fault sites "unread line '$line' in $::env(SPARE_SITES)"
      continue
    }
    dict set listed [string map {\\ {}} $name] 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault sites "$name of the site table is not in the layout"
      continue
    }
    lassign [$inst getLocation] placed_x placed_y
    if {$placed_x != $x || $placed_y != $y || [$inst getOrient] ne $orientation} {
      fault sites "$name at ($placed_x $placed_y) [$inst getOrient], its site is ($x $y) $orientation"
    }
  }
  close $handle
  figure spare_sites [dict size $listed]
  if {![dict size $listed]} {
    fault sites "the site table $::env(SPARE_SITES) is empty"
  }
  dict for {group cells} $groups {
    dict for {cell inst} $cells {
      if {![dict exists $listed $group.$cell]} {
        fault sites "$group.$cell has no line in the site table"
      }
      set status [$inst getPlacementStatus]
      if {$status ni {FIRM FIXED LOCKED}} {
        fault status "$group.$cell is $status, not fixed"
      }
    }
  }

  # group centres, binned by the reach so that a cell within reach has its group in the 3 x 3 bins around it
  set bin_size [expr {int($reach_um * $micron)}]
  set limit [expr {$reach_um * $micron}]
  set centres {}
  foreach group $complete {
    set boxes [lmap inst [dict values [dict get $groups $group]] { $inst getBBox }]
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set x [expr {($x_min + $x_max) / 2}]
    set y [expr {($y_min + $y_max) / 2}]
    lappend centres [list $x $y]
    lappend bins([expr {$x / $bin_size}],[expr {$y / $bin_size}]) $x $y
  }

  # reach: every placed standard cell within 20 um of a complete group
  set worst -1
  set worst_cell ""
  set cells_checked 0
  if {![llength $complete]} {
    fault reach "no complete group, so no cell is within reach of one"
  } else {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set master_name [$master getName]
      if {![info exists physical($master_name)]} {
        set signals 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
          }
        }
        set physical($master_name) [expr {[$master isBlock] || !$signals || [$master getType] in {CORE_SPACER CORE_WELLTAP}
          || [string match ENDCAP* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]}]
      }
      if {$physical($master_name) || ![$inst isPlaced]} continue
      incr cells_checked
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set column [expr {$x / $bin_size}]
      set row [expr {$y / $bin_size}]
      set nearest Inf
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          if {![info exists bins([expr {$column + $dx}],[expr {$row + $dy}])]} continue
          foreach {group_x group_y} $bins([expr {$column + $dx}],[expr {$row + $dy}]) {
            set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
            if {$distance < $nearest} {
              set nearest $distance
            }
          }
        }
      }
      if {$nearest > $limit} {
        foreach centre $centres {
          lassign $centre group_x group_y
          set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
          if {$distance < $nearest} {
            set nearest $distance
          }
        }
        fault reach "[$inst getName] is [format %.3f [expr {double($nearest) / $micron}]] um from the nearest complete group"
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
      }
    }
    figure cells_in_reach_check $cells_checked
    figure worst_distance_um "[format %.3f [expr {double($worst) / $micron}]] $worst_cell"
  }

  # revision pairs side by side: one row, abutting, one orientation
  for {set bit 0} {$bit < 8} {incr bit} {
    if {![info exists pair($bit)]} {
      fault pairs "bit $bit has no complete pair"
      continue
    }
    lassign $pair($bit) high low
    if {![$high isPlaced] || ![$low isPlaced]} {
      fault pairs "bit $bit: a tie of the pair is not placed"
      continue
    }
    set high_box [$high getBBox]
    set low_box [$low getBBox]
    if {[$high_box yMin] != [$low_box yMin] || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])
        || [$high getOrient] ne [$low getOrient]} {
      fault pairs "bit $bit: [$high getName] at ([$high_box xMin] [$high_box yMin]) [$high getOrient] and\
        [$low getName] at ([$low_box xMin] [$low_box yMin]) [$low getOrient] are not side by side"
    }
  }

  # scan chains: no spare or revision cell on a chain
  set handle [open $::env(SCAN_CHAIN_REPORT)]
  set entries 0
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {![regexp {^chain [0-9]+ (?:lockup )?(\S+)$} $line -> name]} {
      fault chains "unread line '$line' in $::env(SCAN_CHAIN_REPORT)"
      continue
    }
    incr entries
    set name [string map {\\ {}} $name]
    if {[string match spare_* $name] || [string match regs.metal_id.* $name]} {
      fault chains "$name is on a scan chain: $line"
    }
  }
  close $handle
  figure scan_chain_entries $entries
  if {!$entries} {
    fault chains "no chain in $::env(SCAN_CHAIN_REPORT)"
  }
}

# results by kind
set messages {
  groups "$groups_expected groups"
  cells "[dict size $groups] groups of 15 cells"
  masters "every cell of its master"
  ties "every input on the group's own tie, no other load on it"
  outputs "every output open"
  flop "every spare flop a DFFHQNx1 with D on its tie"
  clock "every spare flop on the clk tree"
  revision "8 pairs reading [format 0x%02X $revision_expected]"
  sites "every spare cell on its site"
  status "every spare cell fixed"
  reach "$cells_checked cells within $reach_um um of a complete group"
  pairs "every revision pair side by side"
  chains "no spare or revision cell among $entries chain entries"
}
set total 0
foreach kind $kinds {
  if {![dict size $groups] && $kind in {cells masters ties outputs flop clock status}} {
    fault $kind "not checked, no group found"
  }
  set count [dict get $failures $kind]
  figure failures_$kind $count
  incr total $count
  if {$count > $shown} {
    puts "FAIL spares $kind: $count in all, the first $shown shown"
  } elseif {$count == 0} {
    puts "PASS spares $kind: [subst [dict get $messages $kind]]"
  }
}
if {$total} {
  puts "SPARES FAIL ($total)"
  exit 1
}
puts "SPARES PASS"
