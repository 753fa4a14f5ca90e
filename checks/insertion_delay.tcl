# usage: openroad -exit checks/insertion_delay.tcl, with LAYOUT_DEF, LAYOUT_LEFS, LIBERTY (the slow corner's
# files), SDC and optionally SPEF, CLOCKS (default clk cfg_clk) and LIMIT_PS (default 380) in the environment.
# Without SPEF, wires are estimated from the placement with clock wires on M5, as the flow builds the tree.
set failures 0

proc fail {what} {
  incr ::failures
  puts "FAIL $what"
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc stop {what} {
  fail $what
  puts "INSERTION DELAY FAIL"
  exit 1
}

foreach name {LAYOUT_DEF LAYOUT_LEFS LIBERTY SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "setup: $name is not set"
  }
}
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : {clk cfg_clk}}]
set limit [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 380}]

# design at the slow corner
if {[catch {
  foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
  foreach lib $::env(LIBERTY) { read_liberty $lib }
  read_def $::env(LAYOUT_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
} message]} {
  stop "setup: $message"
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# a clock that still drives every sink from its port has no tree
set block [ord::get_db_block]
foreach clock_name $clocks {
  set port [$block findBTerm $clock_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "$clock_name: no such clock port"
    continue
  }
  set fanout [expr {[llength [[$port getNet] getITerms]]}]
  if {$fanout > 1} {
    fail "$clock_name: no clock tree, the port drives $fanout pins"
  }
}
if {$failures} {
  puts "INSERTION DELAY FAIL"
  exit 1
}

# Latency is taken midway between the early and the late arrival of the rising edge, so the
# 5% derates of the constraints cancel.
proc latency {pin clock_name} {
  sta::with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double -strict $early]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

# register and macro clock pins
foreach clock_name $clocks {
  set sinks [all_registers -clock $clock_name -clock_pins]
  set macro_pins {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    if {![$master isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == [$master getName]" *]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        lappend sinks $pin
        lappend macro_pins [get_full_name $pin]
      }
    }
  }
  set latencies {}
  foreach pin [lsort -unique $sinks] {
    set value [latency $pin $clock_name]
    if {$value ne ""} {
      dict set latencies [get_full_name $pin] $value
    }
  }
  if {![dict size $latencies]} {
    fail "$clock_name: no clock pin reached"
    continue
  }
  set values [dict values $latencies]
  set max [tcl::mathfunc::max {*}$values]
  set min [tcl::mathfunc::min {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $latencies] 0]
  set earliest [lindex [lsort -real -stride 2 -index 1 $latencies] 0]
  puts [format "%s: %d clock pins, max %.1f ps (%s), min %.1f ps (%s), mean %.1f ps, spread %.1f ps" \
    $clock_name [llength $values] $max $latest $min $earliest $mean [expr {$max - $min}]]
  figure ${clock_name}_insertion_max_ps [format %.1f $max]
  figure ${clock_name}_insertion_min_ps [format %.1f $min]
  figure ${clock_name}_insertion_mean_ps [format %.1f $mean]
  figure ${clock_name}_insertion_spread_ps [format %.1f [expr {$max - $min}]]

  # registers and macro pins apart, since the macros are clocked ahead on purpose
  foreach kind {register macro} {
    set part [dict filter $latencies script {pin value} {
      expr {([lsearch -exact $macro_pins $pin] >= 0) == ($kind eq "macro")}
    }]
    if {![dict size $part]} continue
    set part_values [dict values $part]
    set part_mean [expr {[tcl::mathop::+ {*}$part_values] / [llength $part_values]}]
    puts [format "%s %s pins: %d, max %.1f ps, min %.1f ps, mean %.1f ps" $clock_name $kind [llength $part_values] \
      [tcl::mathfunc::max {*}$part_values] [tcl::mathfunc::min {*}$part_values] $part_mean]
    figure ${clock_name}_${kind}_insertion_max_ps [format %.1f [tcl::mathfunc::max {*}$part_values]]
    figure ${clock_name}_${kind}_insertion_min_ps [format %.1f [tcl::mathfunc::min {*}$part_values]]
    figure ${clock_name}_${kind}_insertion_mean_ps [format %.1f $part_mean]
  }
  set over [llength [lmap value $values { expr {$value > $limit ? 1 : [continue]} }]]
  if {$over} {
    fail "$clock_name: $over clock pins over $limit ps, the latest $latest at [format %.1f $max] ps"
  } else {
    puts "PASS $clock_name: every clock pin within $limit ps"
  }
}

if {$failures} {
  puts "INSERTION DELAY FAIL"
  exit 1
}
puts "INSERTION DELAY PASS"
