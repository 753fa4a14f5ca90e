# usage: LIBERTY="libs" NETLIST=v SPEF=spef SDC=sdc CORNER=SS|FF MACRO_GATES=n sta -no_splash -exit checks/gate_enables.tcl
proc fail {what} {
  puts "FAIL gate enables: $what"
  exit 1
}

foreach name {LIBERTY NETLIST SPEF SDC CORNER MACRO_GATES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
if {[catch {
  foreach lib $::env(LIBERTY) { read_liberty $lib }
  read_verilog $::env(NETLIST)
  link_design hoc
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
} message]} {
  fail $message
}

# clock gates whose output clocks a macro pin
set gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[get_property [$load instance] is_memory] || [get_property [$load instance] is_macro]} {
      lappend gates $gate
      break
    }
  }
}
if {$::env(CORNER) ni {SS FF}} {
  fail "CORNER is $::env(CORNER), not SS or FF"
}
if {[llength $gates] != $::env(MACRO_GATES)} {
  fail "[llength $gates] clock gates drive macro pins, not $::env(MACRO_GATES)"
}

# enable slack of each gate, setup at a slow corner and hold at a fast one
set delay [expr {$::env(CORNER) eq "FF" ? "min" : "max"}]
set worst {}
set worst_slack inf
foreach gate $gates {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  if {[llength $enable] != 1} {
    fail "[get_full_name $gate] has no enable pin"
  }
  set slack [get_property $enable [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "[get_full_name $enable] has no $delay path"
  }
  puts [format "%-50s %-22s %8.1f ps" [get_full_name $gate] [get_property $gate ref_name] $slack]
  if {$slack < $worst_slack} {
    set worst_slack $slack
    set worst $enable
  }
}
report_checks -path_delay $delay -to $worst -format full_clock_expanded -digits 1

set kind [expr {$delay eq "max" ? "setup" : "hold"}]
puts [format "FIGURE gate_enable_%s_%s_ps %.1f" $kind $::env(CORNER) $worst_slack]
if {$worst_slack < 0} {
  fail [format "%s slack %.1f ps at %s into %s" $kind $worst_slack $::env(CORNER) [get_full_name $worst]]
}
puts [format "PASS gate enables: %d macro clock gates, worst %s slack %.1f ps at %s (%s)" [llength $gates] $kind \
  $worst_slack $::env(CORNER) [get_full_name $worst]]
exit 0
