# Setup slack through each candidate net of the ECO plan, on the routed netlist of release 1.1 at SS in
# func mode. Each line of CANDIDATES reads "depth BIT NET"; the result lines read "slack NET PS".
foreach name {LIBERTY NETLIST SPEF SDC CANDIDATES RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco1_slack: $name is not set"
    exit 1
  }
}
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design hoc
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set input [open $::env(CANDIDATES)]
set output [open $::env(RESULT) w]
set count 0
while {[gets $input line] >= 0} {
  lassign $line kind bit net
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "eco1_slack: net $net has [llength $driver] drivers"
    exit 1
  }
  set path [find_timing_paths -through $driver -path_delay max]
  if {$path eq ""} {
    puts "eco1_slack: no timed path through $net"
    exit 1
  }
  puts $output [format "slack %s %.2f" $net [get_property $path slack]]
  incr count
}
close $input
close $output
puts "eco1_slack: $count nets timed"
