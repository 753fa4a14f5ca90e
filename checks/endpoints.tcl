# setup endpoints at SS below SLACK_MAX_PS (0 unless given), one line each: slack, start and end pin and
# cell, start and end clock
# LIBERTY, SDC and OUT in the environment, with either LAYOUT_DEF and LAYOUT_LEFS (placement estimate)
# or NETLIST and SPEF
proc fail {what} {
  puts "FAIL $what"
  exit 1
}

foreach name {LIBERTY SDC OUT} {
  if {![info exists ::env($name)]} {
    fail "endpoints: $name is not set"
  }
}
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
if {[info exists ::env(LAYOUT_DEF)]} {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
  read_sdc $::env(SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} elseif {[info exists ::env(NETLIST)] && [info exists ::env(SPEF)]} {
  read_verilog $::env(NETLIST)
  link_design hoc
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
} else {
  fail "endpoints: neither LAYOUT_DEF nor NETLIST and SPEF are set"
}

set slack_max 0
if {[info exists ::env(SLACK_MAX_PS)]} {
  set slack_max $::env(SLACK_MAX_PS)
}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
set out [open $::env(OUT) w]
set count 0
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_cell ""
  set end_cell ""
  if {[get_property $start is_port] == 0} {
    set start_cell [get_property [get_cells -of_objects $start] ref_name]
  }
  if {[get_property $end is_port] == 0} {
    set end_cell [get_property [get_cells -of_objects $end] ref_name]
  }
  set start_clock_name [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
  set end_clock_name [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
  puts $out [format "%.2f\t%s\t%s\t%s\t%s\t%s\t%s" [expr {[get_property $path slack]}] \
    $start_name $start_cell $end_name $end_cell $start_clock_name $end_clock_name]
  incr count
}
close $out
puts "FIGURE endpoints_below_${slack_max}_ps $count"
report_tns -digits 1
report_worst_slack -max -digits 1
